# lane capture timing and clock tree figures of a layout, timed in OpenROAD at the slow and fast corners

DEF ?= build/pnr/final/pwlc.def
SPEF ?=
PYTHON ?= python3
OPENROAD ?= openroad
TIMING_OUT ?= build/timing
TIMING_THREADS ?= 2
TIMING = $(PYTHON) scripts/layout_timing.py --openroad $(OPENROAD) --threads $(TIMING_THREADS)

.PHONY: lane-timing lane-timing-bad clock-tree clock-tree-bad

lane-timing:
	$(TIMING) lane --def $(DEF) $(if $(SPEF),--spef $(SPEF)) --out $(TIMING_OUT)

clock-tree:
	$(TIMING) tree --def $(DEF) $(if $(SPEF),--spef $(SPEF)) --out $(TIMING_OUT)

# The bad layouts move one sink far from its tree. Their routing no longer
# reaches the moved cell, so they are timed on placement estimates, and each
# must break on the moved cell alone, with exit code 1 (broken, not unreadable).
TIMING_BAD := $(TIMING_OUT)/bad
BAD_CAPTURE := u_lane2.capture[5]$$_DFF_P_
BAD_SINK := u_align.sample_valid$$_DFF_P_

lane-timing-bad:
	mkdir -p $(TIMING_BAD)
	$(PYTHON) tests/cases/move_cell.py $(DEF) $(TIMING_BAD)/moved_capture.def --instance '$(BAD_CAPTURE)' --to 1200 800
	status=0; $(TIMING) lane --def $(TIMING_BAD)/moved_capture.def --parasitics placement --out $(TIMING_BAD) \
	  > $(TIMING_BAD)/lane_timing.out || status=$$?; test $$status -eq 1
	grep "^BROKEN" $(TIMING_BAD)/lane_timing.out
	grep -q "^BROKEN lane 2 slow: capture spread .*u_lane2.capture\[5\]" $(TIMING_BAD)/lane_timing.out
	! grep "^BROKEN" $(TIMING_BAD)/lane_timing.out | grep -v "^BROKEN lane 2 .*u_lane2.capture\[5\]"
	@echo "the lane timing sheet broke on the moved capture flop, as it must"

clock-tree-bad:
	mkdir -p $(TIMING_BAD)
	$(PYTHON) tests/cases/move_cell.py $(DEF) $(TIMING_BAD)/moved_sink.def --instance '$(BAD_SINK)' --to 1250 2050
	status=0; $(TIMING) tree --def $(TIMING_BAD)/moved_sink.def --parasitics placement --out $(TIMING_BAD) \
	  > $(TIMING_BAD)/clock_tree.out || status=$$?; test $$status -eq 1
	grep "^BROKEN" $(TIMING_BAD)/clock_tree.out
	grep -q "^BROKEN core_clk slow: skew .*latest u_align.sample_valid" $(TIMING_BAD)/clock_tree.out
	grep -q "^BROKEN core_clk fast: skew .*latest u_align.sample_valid" $(TIMING_BAD)/clock_tree.out
	! grep "^BROKEN" $(TIMING_BAD)/clock_tree.out | grep -v "u_align.sample_valid"
	@echo "the clock tree figures broke on the moved core_clk sink, as it must"
