include = "signoff/pwlc_spare.limits.toml"
design = "build/eco/design/design.json"

# Release 1.2's sign-off needed twice every time limit on a loaded machine
# (its equivalence check above all), and this layout holds its netlist.
patience = 2

# release 1.2 with spare cells (make spare-layout), and the patched copy's
# synthesis by the release's script (make eco-synth)
[files]
synth = "build/eco/syn/pwlc.v"
def = "build/spare/layout/pwlc.def"
gds = "build/spare/layout/pwlc.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[decks]
density = false  # the kit's density rules are whole-chip checks (the die is one window, TopMetal2 is the chip's): the chip's sign-off runs them on the merged layout

[[mode]]
name = "func"
sdc = ["constraints/pwlc_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/pwlc_scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by location after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.write_gray", "u_align.state", "u_align.align_retry", "u_align.fail_lanes", "u_align.overflow", "u_align.underflow", "u_reset.holding", "u_updater.settled", "u_ring.ack_toggle", "u_ring.request_toggle", "u_ring.ctrl_cal_en", "u_ring.ctrl_tbl_en", "u_ring.dp_req", "u_ring.ctrl_raw"]
reason = "two-flop synchronizers: the Gray write pointers into the core, the arm level into the lanes, status levels into the ring (align_retry and the four fail_lanes bits change together at a retry and cross bit by bit, so firmware takes them from two reads that agree, interface specification, Alignment), the table request and acknowledge toggles, the enables, raw and the datapath reset request into the core"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_entry[*].word"]
reason = "FIFO words, read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_op", "u_ring.request_row", "u_ring.request_col", "u_ring.request_wdata", "u_ring.request_phase"]
reason = "table access fields, held from the request toggle until its acknowledge; the core takes them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.result"]
reason = "table read result, held by the core until the ring has taken it on the synchronized acknowledge toggle"

[[crossing]]
scheme = "static"
from = ["u_ring.freq", "u_ring.ampl", "u_ring.settle", "u_ring.mu_shift", "u_ring.kp_shift"]
reason = "FREQ, AMPL, SETTLE, mu_shift and kp_shift change only while cal_en is 0, and the write that clears cal_en keeps both shifts (interface specification, Registers). cal_en reaches the updater through a two-flop synchronizer, so AMPL, SETTLE and the shifts change only while the updater holds its loops and requests cleared and reloads its settle count from SETTLE in every cycle, and each comes in a frame of its own, steady for a frame or more before cal_en is next set. FREQ enters the tone phase sum in every fourth core cycle whatever cal_en is, so a write during traffic can be taken bit by bit at the core edge at which it lands and shifts the tone phase once; the phase loop, which starts from zero when cal_en is set, takes up that shift as it does the tone's own phase (interface specification, Tone model)"

[[crossing]]
scheme = "static"
from = ["u_align.latency"]
reason = "LATENCY counts only in the 12 cycles before the first dec_valid and then holds until a reset; a ring frame lasts longer, so a read after STATUS has shown aligned finds it still (interface specification, Latency and throughput)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_reset.resetting"]
modes = ["func"]
reason = "rst_n and the datapath reset of the lanes assert asynchronously and are released through the reset synchronizers of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan"]
reason = "in scan mode scan_mode holds every reset synchronizer released, so rst_n reaches no flop's reset while the tester shifts or captures; the reset is tested in functional mode"

# spares against release 1.2's routed layout
[frozen]
start = "build/eco/layout/pwlc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare gates, flops, diodes and their ties are new cells that drive nothing, and every input is tied low; the decap and filler cells that gave their sites to spares are not cells of the function"

# own targets: the planned spares and ties added, no cell of release 1.2
# moved or removed, setup and hold within the record's tolerance of release
# 1.2's figures (2% of the period) and power within 1%. The plan has 69
# clusters of 21 spares and 7 ties (1,932 cells). Sign-off counts the cells
# that have a signal connection, which leaves out each cluster's two diodes
# and its open tiehi, so the planned figure is 69 x 25 = 1,725.
[[goal]]
figure = "cells_added"
min = 1725
max = 1725

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.3777
max = 0.6634

[[goal]]
figure = "hold_slack_ns"
min = -0.0904
max = 0.1953

[[goal]]
figure = "power_mw"
min = 75.10
max = 76.62

# hand-off views of the spare layout (make spare-handoff)
[[rebuilt]]
committed = "handoff/spare/pwlc.lef"
built = "build/spare/handoff/pwlc.lef"

[[rebuilt]]
committed = "handoff/spare/pwlc_*.sdc"
built = "build/spare/handoff/pwlc_*.sdc"

[[rebuilt]]
committed = "handoff/spare/pwlc_*.lib"
built = "build/spare/handoff/pwlc_*.lib"
