include = "signoff/pwlc_lp.limits.toml"
design = "build/lp/design/design.json"

# The sign-off of releases 1.2 and 1.5 needed twice every time limit on a
# loaded machine (the equivalence check above all).
patience = 2

# the low-power respin (make lp-layout), and its own synthesis with inferred
# clock gates (make lp-synth) as the equivalence reference
[files]
synth = "build/lp/syn/pwlc.v"
def = "build/lp/layout/pwlc.def"
gds = "build/lp/layout/pwlc.gds"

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
hold = { scan_en = 0, "clockgate*/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by location after global placement; synthesis ties the test input of the clock gates it infers low, and the layout joins it to scan_mode, as the instantiated gates have it, so that scan mode clocks every flop"

# clock-domain crossings, as release 1.5's

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.write_gray", "u_align.state", "u_align.align_retry", "u_align.fail_lanes", "u_align.overflow", "u_align.underflow", "u_reset.holding", "u_updater.settled", "u_ring.ack_toggle", "u_ring.request_toggle", "u_ring.ctrl_cal_en", "u_ring.ctrl_tbl_en", "u_ring.dp_req", "u_ring.ctrl_raw", "u_interp0.y_raw"]
reason = "two-flop synchronizers: the Gray write pointers into the core, the arm level into the lanes, status levels into the ring (align_retry and the four fail_lanes bits change together at a retry and cross bit by bit, so firmware takes them from two reads that agree, interface specification, Alignment), the table request and acknowledge toggles, the enables, raw and the datapath reset request into the core, and the output word's raw flag into the ring"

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

# The respin is a new implementation that must drop into release 1.4's place
# on the chip: ports, pins, pin order and outline as in 1.4's routed layout.
[frozen]
start = "build/spare/layout/pwlc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a full implementation of new base layers behind release 1.4's abstract; the chip's abstract does not change"

# hand-off views of the respin (make lp-handoff)
[[rebuilt]]
committed = "handoff/lp/pwlc.lef"
built = "build/lp/handoff/pwlc.lef"

[[rebuilt]]
committed = "handoff/lp/pwlc_*.sdc"
built = "build/lp/handoff/pwlc_*.sdc"

[[rebuilt]]
committed = "handoff/lp/pwlc_*.lib"
built = "build/lp/handoff/pwlc_*.lib"
