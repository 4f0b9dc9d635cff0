# raw-output ECO: synthesis of the patched copy by the frozen script, the
# equivalence of the edited netlist, and the hand-off views and own checks of
# the ECO layout

ECO_SYN_DIR := build/eco/syn
ECO_RTL_FILES = $(sort $(wildcard $(ECO_DESIGN)/rtl/*.sv))

.PHONY: eco-synth
eco-synth: $(ECO_SYN_DIR)/pwlc.v

# The copy is synthesized exactly as release 1.1 was: same script, constraints
# and FRAC_W. Its netlist is the reference of the equivalence checks.
$(ECO_SYN_DIR)/pwlc.v: $(ECO_DESIGN)/design.json tools/synth.tcl $(SYN_SDC)
	mkdir -p $(ECO_SYN_DIR)
	$(GATESYN) tools/synth.tcl $(ECO_SYN_DIR) $(FRAC_W) $(SYN_SDC) $(ECO_RTL_FILES) > $(ECO_SYN_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYN_DIR)/synth.log; exit 1; }
	! grep -h "SDC-002" $(ECO_SYN_DIR)/synth.log
	cat $(ECO_SYN_DIR)/counts.txt

# ECO layout and its outputs
# The views and checks read ECO_FINAL, which has the file names of
# build/pnr/final. A trial on another layout points ECO_FINAL at a folder of
# copies, with ECO_HANDOFF and ECO_CHECKS in a scratch folder. ECO_LAYOUT must
# stay as it is, because the ECO flow writes there (tools/eco_layout.mk).
ECO_LAYOUT ?= $(ECO_DIR)/layout
ECO_FINAL ?= $(ECO_LAYOUT)
ECO_HANDOFF ?= $(ECO_DIR)/handoff
ECO_CHECKS ?= $(ECO_DIR)/checks
ECO_COMMITTED ?= handoff/raw
ECO_RESULTS ?= runs/raw
ECO_RUN ?=

# equivalence of the edited netlist
# As in eqcheck-place: scan_en is held low and scan_out is taken off both
# designs. The reference is the patched RTL, with the patched synthesis'
# stages as hints. ECO_NETLIST can name another netlist of the patched
# design, such as the patched synthesis before the layout exists.
ECO_NETLIST ?= $(ECO_FINAL)/pwlc.v
ECO_EQ_DIR = $(if $(realpath build),$(realpath build),$(CURDIR)/build)/eco/eq_layout

.PHONY: eqcheck-eco
eqcheck-eco: $(ECO_NETLIST) $(ECO_SYN_DIR)/pwlc.v
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	$(GATESYN) ref --top pwlc -G FRAC_W=$(FRAC_W) --ignore-assertions --lib $(STDCELL_LIB) --lib $(SRAM_LIB) \
	  --remove-port scan_out --findings $(ECO_EQ_DIR)/in/ref.findings -o $(ECO_EQ_DIR)/in/ref.v $(ECO_RTL_FILES)
	$(PYTHON) tools/drop_ports.py --top pwlc --port scan_out $(ECO_NETLIST) $(ECO_EQ_DIR)/in/pwlc.v
	cp -r $(ECO_SYN_DIR)/stages $(ECO_EQ_DIR)/in/stages
	$(call eqcheck_job,$(ECO_EQ_DIR))
	cd $(ECO_EQ_DIR) && $(EQCHECK) --config job.yaml

# hand-off views
# The release's rules run with the ECO's folders. A missing layout file stops
# the build, but the GDS copy brings the ECO layout up to date first through
# its own rule.
ECO_HANDOFF_VARS = HANDOFF_LAYOUT=$(ECO_FINAL) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_LAYOUT_RULE= \
  HANDOFF_COMMIT_DIR=$(ECO_COMMITTED) LIBERTY_DIR=$(ECO_HANDOFF) LIBERTY_DEF=$(ECO_FINAL)/pwlc.def \
  LIBERTY_COMMIT_DIR=$(ECO_COMMITTED)

.PHONY: eco-handoff eco-handoff-commit
eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-handoff-commit:
	$(MAKE) --no-print-directory handoff-commit handoff-liberty-commit $(ECO_HANDOFF_VARS)

# own checks
# Every own check runs on the ECO layout, its views and the patched copy's
# benches, and writes under ECO_CHECKS. Figures that the ECO changes:
# - the core chains take the nine new core_clk flops wherever they are
#   nearest, so their lengths may differ by up to 1 + 9 flops
# - placed cells are counted against the release's synthesis, and the ECO's
#   flip-flops (named by the patched synthesis) and other cells (named by
#   ECO_CELL_NAMES) are kinds of their own; their total is not held to a
#   stated figure until ECO_COUNTS_PLACED gives one
ECO_CORE_SPREAD ?= 10
ECO_CELL_NAMES ?= u_\w+\.((\w*raw|cal_active)_[\w\[\]]+|applied_[og]\[\d+\]_scan_buffer\d+)
ECO_COUNTS_PLACED ?=
ECO_OWN_CHECKS ?= $(patsubst check-floorplan-%,eco-check-floorplan-%,$(OWN_CHECKS))

ECO_CHECK_VARS = $(ECO_HANDOFF_VARS) NETLIST=$(ECO_FINAL)/pwlc.v DEF=$(ECO_FINAL)/pwlc.def \
  SCAN_DIR=$(ECO_CHECKS)/scan SCAN_BENCH=$(ECO_DESIGN)/tb/scan/scan_tb.sv SCAN_RULES="--core-spread $(ECO_CORE_SPREAD)" \
  RESET_DIR=$(ECO_CHECKS)/reset_sim RESET_BENCH_DIR=$(ECO_DESIGN)/tb/reset UTIL_DIR=$(ECO_CHECKS)/util \
  TIMING_OUT=$(ECO_CHECKS)/timing \
  COUNTS_DIR=$(ECO_CHECKS)/counts COUNTS_DEF=$(ECO_FINAL)/pwlc.def COUNTS_PLACED=$(ECO_COUNTS_PLACED) \
  COUNTS_ECO_NETLIST=$(ECO_SYN_DIR)/pwlc.v COUNTS_ECO_NAMES='$(ECO_CELL_NAMES)' COUNTS_TARGET=eco-cell-counts \
  COUNTS_RECORD=$(ECO_RESULTS)/cell_counts.txt COUNTS_RUN="$(ECO_RUN)" \
  PIN_MAP_DIR=$(ECO_CHECKS)/pin_map

.PHONY: eco-own-checks eco-check-floorplan-final eco-check-floorplan-bad eco-lane-timing eco-clock-tree eco-cell-counts
eco-own-checks: $(ECO_DESIGN)/design.json $(ECO_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" $(ECO_CHECK_VARS)

# The floorplan checks take the final DEF and their output folder from the
# layout flow's variables. These are set for them alone, since the ECO flow
# starts from PNR_FINAL.
eco-check-floorplan-final eco-check-floorplan-bad: eco-%:
	mkdir -p $(ECO_CHECKS)/pnr
	$(MAKE) --no-print-directory $* PNR_FINAL=$(ECO_FINAL) PNR_WORK=$(ECO_CHECKS)/pnr PNR_REPORTS=$(ECO_CHECKS)/pnr/reports

eco-lane-timing eco-clock-tree: eco-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

eco-cell-counts: $(ECO_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory cell-counts $(ECO_CHECK_VARS)

# records in runs/raw, named after the layout run:
# make eco-results-commit ECO_RUN="eco1, commit 1234567"
.PHONY: eco-results-commit eco-lane-timing-commit eco-clock-tree-commit eco-cell-counts-commit
eco-results-commit: eco-lane-timing-commit eco-clock-tree-commit eco-cell-counts-commit

eco-lane-timing-commit eco-clock-tree-commit: eco-%-commit:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)
	mkdir -p $(ECO_RESULTS)
	{ echo "written by make eco-$* (scripts/layout_timing.py) on the ECO layout$(if $(ECO_RUN), $(ECO_RUN))"; \
	  cat $(ECO_CHECKS)/timing/$(subst -,_,$*).txt; } > $(ECO_RESULTS)/$(subst -,_,$*).txt

eco-cell-counts-commit: $(ECO_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory cell-counts-commit $(ECO_CHECK_VARS)

# The edited netlist against the patched RTL was not decided within the
# 30-minute budget (25 compare points of one updater register stay open), so
# make signoff proves the chain instead: the patched synthesis against the
# patched RTL here, and the edited netlist against that synthesis by the
# sign-off's equiv check.
.PHONY: eqcheck-eco-synth
eqcheck-eco-synth: $(ECO_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory eqcheck-eco ECO_NETLIST=$(abspath $(ECO_SYN_DIR))/pwlc.v \
	  ECO_EQ_DIR=$(if $(realpath build),$(realpath build),$(CURDIR)/build)/eco/eq_synth
