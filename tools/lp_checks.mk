# low-power respin: hand-off views, own checks, records and CI steps of its layout (tools/lp.mk builds it)

# The views and checks read LP_FINAL, which has the file names of
# build/pnr/final. A trial on another layout points LP_FINAL at a folder of
# copies, with LP_HANDOFF and LP_CHECKS in a scratch folder, and
# LP_COMMITTED and LP_RESULTS too if a commit target is tried. The spare,
# scan, timing and count settings come from files read after this one, so
# they appear in recipes only.
LP_FINAL ?= $(LP_LAYOUT)
LP_HANDOFF ?= $(LP_DIR)/handoff
LP_CHECKS ?= $(LP_DIR)/checks
LP_COMMITTED ?= handoff/lp
LP_RESULTS ?= runs/lp
LP_RUN ?=
LP_HANDOFF_REFERENCE ?= mean

# hand-off views
# The release's rules with the respin's folders and the release's
# constraints. A missing layout file calls the respin's layout flow.
LP_HANDOFF_VARS = HANDOFF_LAYOUT=$(LP_FINAL) HANDOFF_DIR=$(LP_HANDOFF) HANDOFF_LAYOUT_RULE=lp-layout \
  HANDOFF_COMMIT_DIR=$(LP_COMMITTED) LIBERTY_DIR=$(LP_HANDOFF) LIBERTY_DEF=$(LP_FINAL)/pwlc.def \
  LIBERTY_COMMIT_DIR=$(LP_COMMITTED) HANDOFF_REFERENCE=$(LP_HANDOFF_REFERENCE)

.PHONY: lp-handoff lp-handoff-commit
lp-handoff:
	$(MAKE) --no-print-directory handoff $(LP_HANDOFF_VARS)

lp-handoff-commit:
	$(MAKE) --no-print-directory handoff-commit handoff-liberty-commit $(LP_HANDOFF_VARS)

# own checks
# Every own check of the release runs on the respin's layout, its views and
# the respin's benches, and writes under LP_CHECKS. The respin is synthesized,
# placed and stitched anew, so the release's chain rules hold, and release
# 1.4's spare flow adds its spares. The rules of its own:
# - the spare flops are named by SPARE_FLOP_NAMES and must be on no chain
# - placed cells are counted against the respin's synthesis, with the clock
#   gates, the spares and their ties as kinds of their own; the total is not
#   held to a stated figure until LP_COUNTS_PLACED gives one
# - every flop behind an inferred gate must be a core_clk sink of the tree
# - the abstract must be release 1.4's, and the spares must keep its rules
# - the shift must fail with the inferred gates' test input tied low, which
#   shows that it passes through them in scan mode
# - the gating rules on the synthesis, and the slack at every gate's enable
LP_GATE_NAMES := clockgate\$$_\d+
LP_COUNTS_PLACED ?=
LP_OWN_CHECKS ?= $(patsubst clock-tree,lp-clock-tree,$(patsubst check-floorplan-%,lp-check-floorplan-%,$(OWN_CHECKS))) \
  lp-compare-lef lp-compare-lef-bad check-spares check-spares-bad lp-scan-gates-bad lp-gating lp-gating-bad \
  lp-gating-slack lp-gating-slack-bad lp-gate-test lp-gate-test-bad

# The spare check's bad layouts are release 1.4's, and they serve the
# respin's plan too: without its spare_19, cells lose their xor within
# 200 um, and spare_19_nand0/Y goes on u_reset.core_reset.

# A tie cell of the respin carries the name of u_align.flush_count[1], the
# flop that the spare scan faults take off its chain, so they take bit 0.
LP_SCAN_BAD_FLOP := u_align.flush_count[0]
LP_SCAN_BAD_CELL := u_align.flush_count[0]$$_DFFE_PP_

# A value given on the command line is expanded again by the make it is
# given to, so the patterns' $ is doubled there.
# On the respin the worst setup path is internal, so the spoiled hand-off
# output delay shows at the outputs alone. Its SRAM clock leads under
# placement estimates are -0.012 to 0.152 ns, below the release's 0.1 ns bar
# for the bad input (a report at 140 MHz, where no limit applies), so the
# moved macro is held to -0.1 ns, which every unmoved macro meets.
LP_CHECK_VARS = $(LP_HANDOFF_VARS) NETLIST=$(LP_FINAL)/pwlc.v DEF=$(LP_FINAL)/pwlc.def \
  SCAN_DIR=$(LP_CHECKS)/scan SCAN_BENCH=$(LP_DESIGN)/tb/scan/scan_tb.sv \
  SCAN_SPARE_FLOPS='$(subst $$,$$$$,$(SPARE_FLOP_NAMES))' SCAN_SPARE_BAD_FLOP='$(LP_SCAN_BAD_FLOP)' \
  SCAN_SPARE_BAD_CELL='$(subst $$,$$$$,$(LP_SCAN_BAD_CELL))' \
  RESET_DIR=$(LP_CHECKS)/reset_sim RESET_BENCH_DIR=$(LP_DESIGN)/tb/reset UTIL_DIR=$(LP_CHECKS)/util \
  TIMING_OUT=$(LP_CHECKS)/timing \
  COUNTS_DIR=$(LP_CHECKS)/counts COUNTS_NETLIST=$(LP_SYN_DIR)/pwlc.v COUNTS_DEF=$(LP_FINAL)/pwlc.def \
  COUNTS_PLACED=$(LP_COUNTS_PLACED) COUNTS_CLOCK_GATES='$(subst $$,$$$$,$(LP_GATE_NAMES))' \
  COUNTS_SPARE_NAMES='$(SPARE_CELL_NAMES)' COUNTS_SPARE_TIES='$(SPARE_TIE_NAMES)' COUNTS_TARGET=lp-cell-counts \
  COUNTS_RECORD=$(LP_RESULTS)/cell_counts.txt COUNTS_RUN="$(LP_RUN)" \
  PIN_MAP_DIR=$(LP_CHECKS)/pin_map SPARE_CHECK_DEF=$(LP_FINAL)/pwlc.def SPARE_CHECK_DIR=$(LP_CHECKS)/spares \
  HANDOFF_SDC_BAD_WORST= BAD_MACRO=u_bank1.u_odd.u_macro BAD_MACRO_LEAD=-0.1

.PHONY: lp-own-checks lp-check-floorplan-final lp-check-floorplan-bad lp-lane-timing lp-clock-tree lp-cell-counts \
  lp-compare-lef lp-compare-lef-bad
# The design copy and the synthesis are tested, not remade, since remaking
# them by date would leave the layout behind them.
lp-own-checks:
	test -s $(LP_DESIGN)/design.json
	test -s $(LP_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(LP_OWN_CHECKS)" $(LP_CHECK_VARS)

# The floorplan checks take the final DEF and their output folder from the
# layout flow's variables, and the flow settings from the respin's layout
# configuration. The folders are given after the respin's layout variables,
# since the last setting wins, so that the checks never write into
# the layout flow's own folder (build/lp/pnr).
LP_FLOORPLAN_VARS = $(LP_PNR_VARS) PNR_FINAL=$(LP_FINAL) PNR_WORK=$(LP_CHECKS)/pnr PNR_REPORTS=$(LP_CHECKS)/pnr/reports \
  FLOORPLAN_SPARE_FLOPS='$(subst $$,$$$$,$(SPARE_FLOP_NAMES))'

lp-check-floorplan-final lp-check-floorplan-bad: lp-%:
	mkdir -p $(LP_CHECKS)/pnr
	$(MAKE) --no-print-directory $* $(LP_FLOORPLAN_VARS)

lp-lane-timing:
	$(MAKE) --no-print-directory lane-timing $(LP_CHECK_VARS)

# The tree walk passes the clock through the gates, so the flops behind them
# are sinks of the tree's figures. Every flop that the register record puts
# behind an inferred gate must be among the core_clk sinks at both corners.
LP_TIMING = $(LP_CHECKS)/timing
lp-clock-tree:
	test -s $(LP_SYN_DIR)/registers.tsv
	$(MAKE) --no-print-directory clock-tree $(LP_CHECK_VARS)
	awk -F'\t' '$$6 ~ /^behind the clock gate clockgate\$$_[0-9]+$$/ { print $$3 "/CLK" }' $(LP_SYN_DIR)/registers.tsv \
	  | sort -u > $(LP_TIMING)/gated_flops.txt
	test -s $(LP_TIMING)/gated_flops.txt
	for corner in slow fast; do \
	  awk -F, -v corner=$$corner '$$1 == "core_clk" && $$2 == corner { print $$3 }' $(LP_TIMING)/clock_tree_sinks.csv \
	    | sort -u > $(LP_TIMING)/core_sinks_$$corner.txt; \
	  comm -23 $(LP_TIMING)/gated_flops.txt $(LP_TIMING)/core_sinks_$$corner.txt > $(LP_TIMING)/gated_missing_$$corner.txt; \
	  echo "core_clk $$corner: $$(wc -l < $(LP_TIMING)/core_sinks_$$corner.txt) sinks, of them" \
	    "$$(comm -12 $(LP_TIMING)/gated_flops.txt $(LP_TIMING)/core_sinks_$$corner.txt | wc -l) of the" \
	    "$$(wc -l < $(LP_TIMING)/gated_flops.txt) flops behind inferred gates"; \
	  if test -s $(LP_TIMING)/gated_missing_$$corner.txt; then \
	    echo "BROKEN core_clk $$corner: $$(wc -l < $(LP_TIMING)/gated_missing_$$corner.txt) flops behind inferred gates" \
	      "are no sinks, first $$(head -n 1 $(LP_TIMING)/gated_missing_$$corner.txt)"; exit 1; \
	  fi; \
	done

lp-cell-counts:
	$(MAKE) --no-print-directory cell-counts $(LP_CHECK_VARS)

# The respin must drop into release 1.4's place on the chip: outline, pins
# and pin shapes of its abstract. The comparison must fail on the respin's
# abstract with the core_clk pin moved by one track, on that pin alone.
lp-compare-lef:
	$(PYTHON) scripts/compare_lef.py handoff/spare/pwlc.lef $(LP_HANDOFF)/pwlc.lef

lp-compare-lef-bad:
	mkdir -p $(LP_CHECKS)
	sed 's/RECT  413.18 2142 413.38 2142.72 ;/RECT  413.66 2142 413.86 2142.72 ;/' $(LP_HANDOFF)/pwlc.lef \
	  > $(LP_CHECKS)/moved_pin.lef
	! cmp -s $(LP_HANDOFF)/pwlc.lef $(LP_CHECKS)/moved_pin.lef
	! $(PYTHON) scripts/compare_lef.py handoff/spare/pwlc.lef $(LP_CHECKS)/moved_pin.lef > $(LP_CHECKS)/compare_lef_bad.out
	cat $(LP_CHECKS)/compare_lef_bad.out
	grep -q "^DIFFERS pin core_clk differs" $(LP_CHECKS)/compare_lef_bad.out
	test "$$(grep -c '^DIFFERS' $(LP_CHECKS)/compare_lef_bad.out)" -eq 1
	@echo "the abstract comparison broke on the moved core_clk pin, as it must"

# scan shift through the inferred gates
# The bench holds scan_mode high, and the layout joins the inferred gates'
# test input to it, so that every gated flop shifts. With that input tied
# low, as synthesis leaves it, the core chains must fail and the lane and
# ring chains, which have no inferred gate, must shift.
LP_SCAN_GATES = $(LP_CHECKS)/scan/gates_low

.PHONY: lp-scan-gates-bad
lp-scan-gates-bad: SCAN_BENCH = $(LP_DESIGN)/tb/scan/scan_tb.sv
lp-scan-gates-bad: SCAN_SPARE_FLOPS = $(SPARE_FLOP_NAMES)
lp-scan-gates-bad:
	test -s $(LP_FINAL)/pwlc.v
	rm -rf $(LP_SCAN_GATES)
	mkdir -p $(LP_SCAN_GATES)
	$(PYTHON) tests/cases/gate_test_low.py $(LP_FINAL)/pwlc.v $(LP_SCAN_GATES)/pwlc.v
	$(call scan_check,$(LP_SCAN_GATES),$(LP_SCAN_GATES)/pwlc.v); test $$? -le 1
	$(call scan_files,$(LP_SCAN_GATES),$(LP_SCAN_GATES)/pwlc.v)
	@! { $(call scan_run,$(LP_SCAN_GATES),$(LP_SCAN_GATES)/scan_sim.log,); }
	grep -q "^SCAN chain \([5-9]\|1[0-2]\) length [0-9]* FAIL" $(LP_SCAN_GATES)/scan_sim.log
	! grep "^SCAN chain [0-4] length [0-9]* FAIL" $(LP_SCAN_GATES)/scan_sim.log
	@echo "the scan shift failed on the core chains with the inferred gates' test input tied low, as it must"

# gating rules
# The rules that make lp-synth holds its synthesis to: no register that
# synthesis excludes behind an inferred gate, and 1 to 8 flops behind each.
LP_GATING = $(LP_CHECKS)/gating
LP_GATING_RULES = $(PYTHON) scripts/lp_gating.py --except $(LP_SYN_DIR)/gating_except.txt

.PHONY: lp-gating lp-gating-bad lp-gating-slack lp-gating-slack-bad
lp-gating:
	test -s $(LP_SYN_DIR)/pwlc.v
	test -s $(LP_SYN_DIR)/registers.tsv
	test -s $(LP_SYN_DIR)/gating_except.txt
	mkdir -p $(LP_GATING)
	$(LP_GATING_RULES) --registers $(LP_SYN_DIR)/registers.tsv --netlist $(LP_SYN_DIR)/pwlc.v --out $(LP_GATING)/gating.txt

# The rules must fail on a register record excerpt that puts the
# synchronizer flop u_reset.u_rst_sync.q, which synthesis excludes, behind
# clockgate$_1, and on a netlist excerpt where that gate drives nine flops,
# for these two faults alone.
lp-gating-bad:
	grep -qxF "sync	u_reset.u_rst_sync.q" $(LP_SYN_DIR)/gating_except.txt
	rm -rf $(LP_GATING)/bad
	mkdir -p $(LP_GATING)/bad
	status=0; $(LP_GATING_RULES) --registers tests/cases/gating_registers.tsv --netlist tests/cases/gating_nine_flops.v \
	  --out $(LP_GATING)/bad/gating.txt > $(LP_GATING)/bad/gating.out || status=$$?; \
	  cat $(LP_GATING)/bad/gating.out; test $$status -eq 1
	grep -qx 'FAIL u_reset.u_rst_sync.q (sync) is behind the inferred gate clockgate\$$_1' $(LP_GATING)/bad/gating.out
	grep -qx 'FAIL clockgate\$$_1 drives 9 flops, allowed 1 to 8' $(LP_GATING)/bad/gating.out
	test "$$(grep -c '^FAIL' $(LP_GATING)/bad/gating.out)" -eq 2
	grep -qx "gating FAIL" $(LP_GATING)/bad/gating.out
	@echo "the gating rules failed on the excluded synchronizer flop behind a gate and on the gate with nine flops, as they must"

# test inputs
# Every gate of the layout netlist, inferred or instantiated, must take its
# test input from scan_mode through buffers and an even count of inverters.
# A shift simulation alone would pass a gate joined to scan_en, so the bad
# input joins clockgate$_1 to scan_en, and the check must name that gate
# alone.
.PHONY: lp-gate-test lp-gate-test-bad
lp-gate-test:
	test -s $(LP_FINAL)/pwlc.v
	mkdir -p $(LP_GATING)
	$(PYTHON) scripts/lp_gating.py --netlist $(LP_FINAL)/pwlc.v --test-input scan_mode --out $(LP_GATING)/test_inputs.txt

lp-gate-test-bad:
	test -s $(LP_FINAL)/pwlc.v
	rm -rf $(LP_GATING)/test_bad
	mkdir -p $(LP_GATING)/test_bad
	$(PYTHON) tests/cases/gate_test_scan_en.py $(LP_FINAL)/pwlc.v $(LP_GATING)/test_bad/pwlc.v
	status=0; $(PYTHON) scripts/lp_gating.py --netlist $(LP_GATING)/test_bad/pwlc.v --test-input scan_mode \
	  --out $(LP_GATING)/test_bad/test_inputs.txt > $(LP_GATING)/test_bad/test_inputs.out || status=$$?; \
	  cat $(LP_GATING)/test_bad/test_inputs.out; test $$status -eq 1
	grep -qx 'FAIL clockgate\$$_1 takes its test input from scan_en, not scan_mode' $(LP_GATING)/test_bad/test_inputs.out
	test "$$(grep -c '^FAIL' $(LP_GATING)/test_bad/test_inputs.out)" -eq 1
	@echo "the test input check failed on the gate joined to scan_en, as it must"

# gating slack
# Setup and hold slack at the enable of every clock gate, inferred and
# instantiated, in each mode at the slow and fast corners, with the clock
# tree propagated and parasitics extracted as for the clock tree figures
# (scripts/gating_slack.tcl). The two corners run side by side, and each
# corner's scan run reads the parasitics that its func run extracted. A
# session fails on a negative slack, on a gate without a check and on a gate
# count other than the netlist's; a session without its verdict line fails
# the check too.
LP_GATING_SLACK = $(LP_CHECKS)/gating_slack
LP_GATING_NETLIST = $(LP_FINAL)/pwlc.v
LP_GATING_TIMEOUT_S ?= 1200
LP_GATING_RUNS := func_slow func_fast scan_slow scan_fast

# one session: $(1) mode, $(2) corner, $(3) folder, $(4) constraints, $(5) netlist, $(6) parasitics, or empty to extract
define lp_gating_session
	TIMING_CORNER=$(2) TIMING_DEF=$(LP_FINAL)/pwlc.def TIMING_SDC=$(4) TIMING_SPEF=$(6) TIMING_RECORD=$(3)/$(1)_$(2).txt \
	  GATING_MODE=$(1) GATING_NETLIST=$(5) timeout $(LP_GATING_TIMEOUT_S) $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(TIMING_THREADS) scripts/gating_slack.tcl > $(3)/$(1)_$(2).log 2>&1
endef

lp-gating-slack:
	test -s $(LP_FINAL)/pwlc.def
	test -s $(LP_GATING_NETLIST)
	rm -rf $(LP_GATING_SLACK)
	mkdir -p $(LP_GATING_SLACK)
	start=$$(date +%s); \
	for corner in slow fast; do \
	  { $(call lp_gating_session,func,$$corner,$(LP_GATING_SLACK),constraints/pwlc_func.sdc,$(LP_GATING_NETLIST),); \
	    $(call lp_gating_session,scan,$$corner,$(LP_GATING_SLACK),constraints/pwlc_scan.sdc,$(LP_GATING_NETLIST),$(LP_GATING_SLACK)/func_$$corner.spef); } & \
	done; wait; \
	echo "sessions took $$(( $$(date +%s) - start )) s"
	for run in $(LP_GATING_RUNS); do \
	  cat $(LP_GATING_SLACK)/$$run.txt || echo "no table for $$run: $$(grep -h 'TIMING ERROR' $(LP_GATING_SLACK)/$$run.log)"; \
	  echo; \
	done > $(LP_GATING_SLACK)/gating_slack.txt
	grep "^worst\|^FAIL\|^gating slack\|^no table" $(LP_GATING_SLACK)/gating_slack.txt
	test "$$(grep -c '^gating slack [a-z]* [a-z]*: 0 faults, PASS$$' $(LP_GATING_SLACK)/gating_slack.txt)" -eq 4

# The check must fail at the slow corner under the functional constraints
# with the core clock's setup uncertainty raised and one gate's enable taken
# out of timing (tests/cases/gating_faults.sdc), against a copy of the
# netlist with one gate's statement taken out: on gates of core_clk for
# setup alone, on clockgate$_1 for both checks, and on the gate count.
LP_GATING_BAD = $(LP_GATING_SLACK)_bad
lp-gating-slack-bad:
	test -s $(LP_FINAL)/pwlc.def
	test -s $(LP_GATING_NETLIST)
	rm -rf $(LP_GATING_BAD)
	mkdir -p $(LP_GATING_BAD)
	cat constraints/pwlc_func.sdc tests/cases/gating_faults.sdc > $(LP_GATING_BAD)/func.sdc
	sed '0,/^ *sg13g2_slgcp_1 /{/^ *sg13g2_slgcp_1 /d}' $(LP_GATING_NETLIST) > $(LP_GATING_BAD)/pwlc.v
	status=0; $(call lp_gating_session,func,slow,$(LP_GATING_BAD),$(LP_GATING_BAD)/func.sdc,$(LP_GATING_BAD)/pwlc.v,) \
	  || status=$$?; grep "^worst\|^FAIL\|^gating slack\|TIMING ERROR" $(LP_GATING_BAD)/func_slow.log; test $$status -eq 1
	! grep -q "TIMING ERROR" $(LP_GATING_BAD)/func_slow.log
	gates=$$(grep -c '^ *sg13g2_slgcp_1 ' $(LP_GATING_NETLIST)); \
	  grep -qxF "FAIL func slow: $$gates clock gates in the layout, $$((gates - 1)) in the netlist $(LP_GATING_BAD)/pwlc.v" \
	  $(LP_GATING_BAD)/func_slow.txt
	grep -qx 'FAIL func slow: clockgate\$$_1 has no setup check at GATE' $(LP_GATING_BAD)/func_slow.txt
	grep -qx 'FAIL func slow: clockgate\$$_1 has no hold check at GATE' $(LP_GATING_BAD)/func_slow.txt
	grep -q '^FAIL func slow: clockgate\$$_[0-9]* setup slack -[0-9.]* ns$$' $(LP_GATING_BAD)/func_slow.txt
	! grep "^FAIL" $(LP_GATING_BAD)/func_slow.txt | grep -v "clock gates in the layout\|clockgate\$$_1 has no \|clockgate\$$_[0-9]* setup slack -"
	grep -q "^gating slack func slow: [0-9]* faults, FAIL$$" $(LP_GATING_BAD)/func_slow.txt
	@echo "the gating slack failed on the raised uncertainty, the gate taken out of timing and the gate count, as it must"

# records in runs/lp, named after the layout run:
# make lp-results-commit LP_RUN="lp_route1, commit 1234567"
.PHONY: lp-results-commit lp-lane-timing-commit lp-clock-tree-commit lp-cell-counts-commit lp-gating-commit \
  lp-gating-slack-commit
lp-results-commit: lp-lane-timing-commit lp-clock-tree-commit lp-cell-counts-commit lp-gating-commit lp-gating-slack-commit

lp-lane-timing-commit lp-clock-tree-commit: lp-%-commit:
	$(MAKE) --no-print-directory lp-$* $(LP_CHECK_VARS)
	mkdir -p $(LP_RESULTS)
	{ echo "written by make lp-$* (scripts/layout_timing.py) on the respin's layout$(if $(LP_RUN), $(LP_RUN))"; \
	  cat $(LP_TIMING)/$(subst -,_,$*).txt; } > $(LP_RESULTS)/$(subst -,_,$*).txt

lp-cell-counts-commit:
	$(MAKE) --no-print-directory cell-counts-commit $(LP_CHECK_VARS)

lp-gating-commit: lp-gating
	mkdir -p $(LP_RESULTS)
	{ echo "written by make lp-gating (scripts/lp_gating.py) on the respin's synthesis$(if $(LP_RUN), $(LP_RUN))"; \
	  cat $(LP_GATING)/gating.txt; } > $(LP_RESULTS)/gating.txt

lp-gating-slack-commit: lp-gating-slack
	mkdir -p $(LP_RESULTS)
	{ echo "written by make lp-gating-slack (scripts/gating_slack.tcl) on the respin's layout$(if $(LP_RUN), $(LP_RUN))"; \
	  cat $(LP_GATING_SLACK)/gating_slack.txt; } > $(LP_RESULTS)/gating_slack.txt

# equivalence of a respin netlist
# As in eqcheck-place: scan_out is taken off both designs and scan_en is
# held low. The reference is the respin's RTL, with the hints of its
# synthesis, which need the library's clock gates read as enables (the key
# that build/lp/syn/hints/hints.lec names). The layout joins the inferred
# gates' test input to scan_mode, which their enables in the RTL lack, so
# scan_mode is held low too; the RTL's own gates have it on their test input
# in both designs. The default is the netlist of global placement, CI's last
# layout stage (make lp-ci-flow); LP_NETLIST names another. The respin's
# layout results follow LP_PNR_WORK (tools/lp.mk), which takes its real path
# from tools/pnr.mk, read after this file, so they appear in recipes only.
LP_PNR_RESULTS = $(LP_PNR_WORK)/results/ihp-sg13g2/pwlc/base
LP_NETLIST ?= $(LP_PNR_RESULTS)/3_3_place_gp.v
# job folder: eq_ and the netlist's name, or its folder's for a pwlc.v (eq_syn, eq_layout)
lp_eq_name = $(if $(filter pwlc,$(1)),$(notdir $(patsubst %/,%,$(dir $(LP_NETLIST)))),$(1))
LP_EQ_DIR = $(LP_PNR_BUILD)/eq_$(call lp_eq_name,$(basename $(notdir $(LP_NETLIST))))

define lp_eqcheck_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/pwlc.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'pwlc'" \
	  "verilog_design2_top: 'pwlc'" \
	  "liberty_files: ['$(STDCELL_LIB)', '$(SRAM_LIB)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock_gates: as_enables" \
	  "clock: [$(EQ_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "hints: ['in/hints']" \
	  "threads: 4" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
endef

.PHONY: eqcheck-lp
eqcheck-lp:
	test -s $(LP_NETLIST)
	test -s $(LP_SYN_DIR)/hints/hints.lec
	rm -rf $(LP_EQ_DIR)
	mkdir -p $(LP_EQ_DIR)/in
	$(GATESYN) ref --top pwlc -G FRAC_W=$(FRAC_W) --ignore-assertions --lib $(STDCELL_LIB) --lib $(SRAM_LIB) \
	  --remove-port scan_out --findings $(LP_EQ_DIR)/in/ref.findings -o $(LP_EQ_DIR)/in/ref.v $(LP_RTL_FILES)
	$(PYTHON) tools/drop_ports.py --top pwlc --port scan_out $(LP_NETLIST) $(LP_EQ_DIR)/in/pwlc.v
	cp -r $(LP_SYN_DIR)/hints $(LP_EQ_DIR)/in/hints
	$(call lp_eqcheck_job,$(LP_EQ_DIR))
	sed -n 's/^# the job needs //p' $(LP_EQ_DIR)/in/hints/hints.lec | while read -r key; do \
	  grep -qxF "$$key" $(LP_EQ_DIR)/job.yaml || { echo "the hints need '$$key', which the job lacks"; exit 1; }; \
	done
	cd $(LP_EQ_DIR) && $(EQCHECK) --config job.yaml

# CI
# The respin's synthesis, then the release's CI flow through global placement
# with the respin's layout variables, the equivalence of what it placed and
# the respin's early sign-off on it. The release's rule starts from the
# release's synthesis (its prerequisite synth), which the respin does not use,
# so -o leaves that alone. The lock, design, bench, mutant and coverage
# checks run on the respin's design copy. Their output folders end in the
# build folder's name (ci_function_lp, ci_early_lp).
LP_SIGNOFF_CONFIG ?= signoff/pwlc_lp.toml

.PHONY: bench-signoff-lp lp-ci-flow lp-early-signoff
bench-signoff-lp: lp-design
	signoff run $(LP_SIGNOFF_CONFIG) --only $(SIGNOFF_ONLY) --out build/signoff/ci_function_$(notdir $(LP_DIR))

lp-ci-flow: lp-synth
	$(MAKE) --no-print-directory ci-flow -o synth $(LP_PNR_VARS)

lp-early-signoff:
	test -s $(LP_PNR_RESULTS)/3_3_place_gp.def
	signoff run $(LP_SIGNOFF_CONFIG) --early $(LP_PNR_RESULTS)/3_3_place_gp.def --out build/signoff/ci_early_$(notdir $(LP_DIR))
