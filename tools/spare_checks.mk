# hand-off views, own checks and records of the layout with spare cells, on release 1.2's design copy

# The views and checks read SPARE_FINAL, which has the file names of
# build/pnr/final. A trial on another layout points SPARE_FINAL at a folder of
# copies, with SPARE_HANDOFF and SPARE_CHECKS in a scratch folder, and
# SPARE_COMMITTED and SPARE_RESULTS too if a commit target is tried.
# SPARE_DIR and SPARE_LAYOUT come from tools/spare_layout.mk, read after this
# file, so the folders below appear in recipes only.
SPARE_FINAL ?= $(SPARE_LAYOUT)
SPARE_HANDOFF ?= $(SPARE_DIR)/handoff
SPARE_CHECKS ?= $(SPARE_DIR)/checks
SPARE_COMMITTED ?= handoff/spare
SPARE_RESULTS ?= runs/spare
SPARE_RUN ?=

# hand-off views
# The release's rules with the spare layout's folders and release 1.2's
# constraints. A missing layout file calls the spare layout flow.
SPARE_HANDOFF_VARS = HANDOFF_LAYOUT=$(SPARE_FINAL) HANDOFF_DIR=$(SPARE_HANDOFF) HANDOFF_LAYOUT_RULE=spare-layout \
  HANDOFF_COMMIT_DIR=$(SPARE_COMMITTED) LIBERTY_DIR=$(SPARE_HANDOFF) LIBERTY_DEF=$(SPARE_FINAL)/pwlc.def \
  LIBERTY_COMMIT_DIR=$(SPARE_COMMITTED)

.PHONY: spare-handoff spare-handoff-commit
spare-handoff:
	$(MAKE) --no-print-directory handoff $(SPARE_HANDOFF_VARS)

spare-handoff-commit:
	$(MAKE) --no-print-directory handoff-commit handoff-liberty-commit $(SPARE_HANDOFF_VARS)

# own checks
# Every own check of the release runs on the spare layout, its views and
# release 1.2's benches, and writes under SPARE_CHECKS. The chains are release
# 1.2's, so its core spread holds. The spare cells add these rules:
# - the spare flops are named by SPARE_FLOP_NAMES, counted apart, and must be
#   on no chain, while every flop of the function must be on one
# - placed cells are counted as for release 1.2, with the spare cells and
#   their ties as kinds of their own
SPARE_FLOP_NAMES := ^spare_\d+_flop\d+$$
SPARE_CELL_NAMES := spare_\d+_(xor|xnor|aoi|oai|delay|flop|mux|nand|nor|inv|buf|diode)\d+
SPARE_TIE_NAMES := spare_\d+_tie\d+

# The spare cells count as placed cells, the two antenna diodes of each
# cluster as well, since make check-utilization counts cells by master and
# the release's own antenna diodes are placed cells. Their ties count with
# the ties. So the placed count is release 1.2's 36972 (runs/raw/cell_counts.txt)
# and 69 clusters of 21 spares, 36972 + 1449 = 38421, and the ties grow by
# 69 x 7 = 483.
SPARE_COUNTS_PLACED ?= 38421
SPARE_OWN_CHECKS ?= $(patsubst check-floorplan-%,spare-check-floorplan-%,$(OWN_CHECKS)) \
  spare-compare-lef spare-compare-lef-bad check-spares check-spares-bad

# A value given on the command line is expanded again by the make it is
# given to, so the pattern's $ is doubled there.
SPARE_CHECK_VARS = $(SPARE_HANDOFF_VARS) NETLIST=$(SPARE_FINAL)/pwlc.v DEF=$(SPARE_FINAL)/pwlc.def \
  SCAN_DIR=$(SPARE_CHECKS)/scan SCAN_BENCH=$(ECO_DESIGN)/tb/scan/scan_tb.sv SCAN_RULES="--core-spread $(ECO_CORE_SPREAD)" \
  SCAN_SPARE_FLOPS='$(subst $$,$$$$,$(SPARE_FLOP_NAMES))' \
  RESET_DIR=$(SPARE_CHECKS)/reset_sim RESET_BENCH_DIR=$(ECO_DESIGN)/tb/reset UTIL_DIR=$(SPARE_CHECKS)/util \
  TIMING_OUT=$(SPARE_CHECKS)/timing \
  COUNTS_DIR=$(SPARE_CHECKS)/counts COUNTS_DEF=$(SPARE_FINAL)/pwlc.def COUNTS_PLACED=$(SPARE_COUNTS_PLACED) \
  COUNTS_ECO_NETLIST=$(ECO_SYN_DIR)/pwlc.v COUNTS_ECO_NAMES='$(ECO_CELL_NAMES)' \
  COUNTS_SPARE_NAMES='$(SPARE_CELL_NAMES)' COUNTS_SPARE_TIES='$(SPARE_TIE_NAMES)' COUNTS_TARGET=spare-cell-counts \
  COUNTS_RECORD=$(SPARE_RESULTS)/cell_counts.txt COUNTS_RUN="$(SPARE_RUN)" \
  PIN_MAP_DIR=$(SPARE_CHECKS)/pin_map SPARE_CHECK_DEF=$(SPARE_FINAL)/pwlc.def

.PHONY: spare-own-checks spare-check-floorplan-final spare-check-floorplan-bad spare-lane-timing spare-clock-tree \
  spare-cell-counts spare-compare-lef spare-compare-lef-bad
spare-own-checks: $(ECO_DESIGN)/design.json $(ECO_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(SPARE_OWN_CHECKS)" $(SPARE_CHECK_VARS)

# The floorplan checks take the final DEF and their output folder from the
# layout flow's variables, set for them alone, as for the ECO.
spare-check-floorplan-final spare-check-floorplan-bad: spare-%:
	mkdir -p $(SPARE_CHECKS)/pnr
	$(MAKE) --no-print-directory $* PNR_FINAL=$(SPARE_FINAL) PNR_WORK=$(SPARE_CHECKS)/pnr PNR_REPORTS=$(SPARE_CHECKS)/pnr/reports \
	  FLOORPLAN_SPARE_FLOPS='$(subst $$,$$$$,$(SPARE_FLOP_NAMES))'

spare-lane-timing spare-clock-tree: spare-%:
	$(MAKE) --no-print-directory $* $(SPARE_CHECK_VARS)

spare-cell-counts: $(ECO_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory cell-counts $(SPARE_CHECK_VARS)

# The spare cells must leave release 1.2's abstract as it was: outline, pins
# and pin shapes. The comparison must fail on the spare layout's abstract with
# the core_clk pin moved by one track, on that pin alone.
spare-compare-lef:
	$(PYTHON) scripts/compare_lef.py handoff/raw/pwlc.lef $(SPARE_HANDOFF)/pwlc.lef

spare-compare-lef-bad:
	mkdir -p $(SPARE_CHECKS)
	sed 's/RECT  413.18 2142 413.38 2142.72 ;/RECT  413.66 2142 413.86 2142.72 ;/' $(SPARE_HANDOFF)/pwlc.lef \
	  > $(SPARE_CHECKS)/moved_pin.lef
	! cmp -s $(SPARE_HANDOFF)/pwlc.lef $(SPARE_CHECKS)/moved_pin.lef
	! $(PYTHON) scripts/compare_lef.py handoff/raw/pwlc.lef $(SPARE_CHECKS)/moved_pin.lef > $(SPARE_CHECKS)/compare_lef_bad.out
	cat $(SPARE_CHECKS)/compare_lef_bad.out
	grep -q "^DIFFERS pin core_clk differs" $(SPARE_CHECKS)/compare_lef_bad.out
	test "$$(grep -c '^DIFFERS' $(SPARE_CHECKS)/compare_lef_bad.out)" -eq 1
	@echo "the abstract comparison broke on the moved core_clk pin, as it must"

# records in runs/spare, named after the layout run:
# make spare-results-commit SPARE_RUN="spare1, commit 1234567"
.PHONY: spare-results-commit spare-lane-timing-commit spare-clock-tree-commit spare-cell-counts-commit
spare-results-commit: spare-lane-timing-commit spare-clock-tree-commit spare-cell-counts-commit

spare-lane-timing-commit spare-clock-tree-commit: spare-%-commit:
	$(MAKE) --no-print-directory $* $(SPARE_CHECK_VARS)
	mkdir -p $(SPARE_RESULTS)
	{ echo "written by make spare-$* (scripts/layout_timing.py) on the layout with spare cells$(if $(SPARE_RUN), $(SPARE_RUN))"; \
	  cat $(SPARE_CHECKS)/timing/$(subst -,_,$*).txt; } > $(SPARE_RESULTS)/$(subst -,_,$*).txt

spare-cell-counts-commit: $(ECO_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory cell-counts-commit $(SPARE_CHECK_VARS)
