# lane capture timing and clock tree figures of a layout, timed in OpenROAD at the slow and fast corners

DEF ?= build/pnr/final/pwlc.def
SPEF ?=
PYTHON ?= python3
OPENROAD ?= openroad
TIMING_OUT ?= build/timing
TIMING_THREADS ?= 2
TIMING_SDC ?= constraints/pwlc_func.sdc
# least lead of each SRAM macro's clock pins over its output registers at the slow corner, in ns; empty: report only
MACRO_LEAD ?=
TIMING = $(PYTHON) scripts/layout_timing.py --openroad $(OPENROAD) --threads $(TIMING_THREADS) --sdc $(TIMING_SDC)

.PHONY: lane-timing lane-timing-bad clock-tree clock-tree-bad clock-tree-lead-bad

lane-timing:
	$(TIMING) lane --def $(DEF) $(if $(SPEF),--spef $(SPEF)) --out $(TIMING_OUT)

clock-tree:
	$(TIMING) tree --def $(DEF) $(if $(SPEF),--spef $(SPEF)) $(if $(MACRO_LEAD),--macro-lead $(MACRO_LEAD)) \
	  --out $(TIMING_OUT)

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

# The lead's bad layout moves one macro far from the leaf buffer of its clock pins, so its clock comes late.
# On the release's layout the placement estimates leave the other macros' leads just under the grade's
# 0.2 ns (0.193 ns at the least), so the run takes a limit of 0.1 ns, and only the moved macro breaks it.
# The moved macro's pins become the latest core_clk sinks, so the skew lines name it as well.
BAD_MACRO := u_bank0.u_even.u_macro
BAD_MACRO_LEAD := 0.1

clock-tree-lead-bad:
	mkdir -p $(TIMING_BAD)
	$(PYTHON) tests/cases/move_cell.py $(DEF) $(TIMING_BAD)/moved_macro.def --instance '$(BAD_MACRO)' --to 620 1950
	status=0; $(TIMING) tree --def $(TIMING_BAD)/moved_macro.def --parasitics placement --macro-lead $(BAD_MACRO_LEAD) \
	  --out $(TIMING_BAD) --name clock_tree_lead > $(TIMING_BAD)/clock_tree_lead.out || status=$$?; test $$status -eq 1
	grep "^BROKEN" $(TIMING_BAD)/clock_tree_lead.out
	grep -q "^BROKEN $(BAD_MACRO) slow: clock lead " $(TIMING_BAD)/clock_tree_lead.out
	! grep "^BROKEN" $(TIMING_BAD)/clock_tree_lead.out | grep -v "$(BAD_MACRO)"
	@echo "the macro clock lead broke on the moved macro, as it must"
