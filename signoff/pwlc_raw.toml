include = "signoff/pwlc_raw.limits.toml"
design = "build/eco/design/design.json"

# The equivalence of the ECO's edited netlist was left undecided by its time
# limit twice on a loaded machine (93 registers of u_interp0.gain_hi_10 and
# others, runs release4 and fresh3), and proved in 452 s in release6. Every
# tool's time limit is doubled, since a whole make signoff runs it beside
# other jobs.
patience = 2

# the ECO layout of release 1.2 (make eco-layout) and the patched copy's
# synthesis by the release's script (make eco-synth)
[files]
synth = "build/eco/syn/pwlc.v"
def = "build/eco/layout/pwlc.def"
gds = "build/eco/layout/pwlc.gds"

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

# hand-off views of the ECO layout (make eco-handoff)
[[rebuilt]]
committed = "handoff/raw/pwlc.lef"
built = "build/eco/handoff/pwlc.lef"

[[rebuilt]]
committed = "handoff/raw/pwlc_*.sdc"
built = "build/eco/handoff/pwlc_*.sdc"

[[rebuilt]]
committed = "handoff/raw/pwlc_*.lib"
built = "build/eco/handoff/pwlc_*.lib"

# the ECO against the release's routed layout
[frozen]
start = "build/pnr/final/pwlc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring.ctrl_raw$_DFFE_PP0P_", "u_ring.u_raw_sync.meta$_DFF_P_", "u_ring.u_raw_sync.q$_DFF_P_",
  "u_interp0.raw_9$_DFF_P_", "u_interp1.raw_9$_DFF_P_", "u_interp2.raw_9$_DFF_P_", "u_interp3.raw_9$_DFF_P_",
  "u_interp0.raw_10$_DFF_P_", "u_interp0.raw_11$_DFF_P_", "u_interp0.y_raw$_DFF_P_"]
reason = "the ten flip-flops of raw output (CTRL.raw, its synchronizer, the flag of each interpolator and the flag down edges 10 to 12) are new sinks of the clock trees, each on an existing leaf with room under the fanout limit of 8, so no leaf buffer was added; the decap and filler cells that gave their sites to new cells are not start cells of the placement check"

# the ECO's own targets: at most the plan's estimate of added cells, and no
# cell of the release moved or removed
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
