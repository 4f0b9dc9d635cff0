# hand-off views, own checks and records of the metal-only change, on the second patched copy

METAL_FINAL ?= $(METAL_LAYOUT)
METAL_HANDOFF ?= build/metal/handoff
METAL_CHECKS ?= build/metal/checks
METAL_COMMITTED ?= handoff/metal
METAL_RESULTS ?= runs/metal
METAL_RUN ?=

# hand-off views
# The release's rules with the metal layout's folders and release 1.2's
# constraints, which the change leaves as they are.
METAL_HANDOFF_VARS = HANDOFF_LAYOUT=$(METAL_FINAL) HANDOFF_DIR=$(METAL_HANDOFF) HANDOFF_LAYOUT_RULE=metal-layout \
  HANDOFF_COMMIT_DIR=$(METAL_COMMITTED) LIBERTY_DIR=$(METAL_HANDOFF) LIBERTY_DEF=$(METAL_FINAL)/pwlc.def \
  LIBERTY_COMMIT_DIR=$(METAL_COMMITTED)

.PHONY: metal-handoff metal-handoff-commit
metal-handoff:
	$(MAKE) --no-print-directory handoff $(METAL_HANDOFF_VARS)

metal-handoff-commit:
	$(MAKE) --no-print-directory handoff-commit handoff-liberty-commit $(METAL_HANDOFF_VARS)

# own checks
# Every own check of release 1.4 runs on the metal layout, its views and the
# second copy's benches, and writes under METAL_CHECKS. The used spares
# (METAL_USED, tools/metal_checks.mk) change these rules:
# - the two used spare flops count as flops of the function and must be on
#   a chain of their domain, while the free ones stay counted apart
# - placed cells are counted as for release 1.4 (no cell is added), with the
#   used spares as a kind of their own
# - the spare check leaves the used spares out and gives the reach of the
#   free ones
METAL_OWN_CHECKS ?= $(patsubst check-floorplan-%,metal-check-floorplan-%,$(OWN_CHECKS)) \
  metal-compare-lef metal-compare-lef-bad check-scan-metal-bad check-spares-metal check-spares-metal-bad \
  metal-start-check-bad metal-compare-gds metal-compare-gds-bad

METAL_CHECK_VARS = $(METAL_HANDOFF_VARS) NETLIST=$(METAL_FINAL)/pwlc.v DEF=$(METAL_FINAL)/pwlc.def \
  SCAN_DIR=$(METAL_CHECKS)/scan SCAN_BENCH=$(METAL_DESIGN)/tb/scan/scan_tb.sv SCAN_RULES="--core-spread $(ECO_CORE_SPREAD)" \
  SCAN_SPARE_FLOPS='$(subst $$,$$$$,$(SPARE_FLOP_NAMES))' SCAN_USED_SPARES=$(METAL_FINAL)/used_spares.txt \
  RESET_DIR=$(METAL_CHECKS)/reset_sim RESET_BENCH_DIR=$(METAL_DESIGN)/tb/reset UTIL_DIR=$(METAL_CHECKS)/util \
  TIMING_OUT=$(METAL_CHECKS)/timing \
  COUNTS_DIR=$(METAL_CHECKS)/counts COUNTS_DEF=$(METAL_FINAL)/pwlc.def COUNTS_PLACED=$(SPARE_COUNTS_PLACED) \
  COUNTS_ECO_NETLIST=$(ECO_SYN_DIR)/pwlc.v COUNTS_ECO_NAMES='$(ECO_CELL_NAMES)' \
  COUNTS_SPARE_NAMES='$(SPARE_CELL_NAMES)' COUNTS_SPARE_TIES='$(SPARE_TIE_NAMES)' COUNTS_TARGET=metal-cell-counts \
  COUNTS_USED_SPARES=$(METAL_FINAL)/used_spares.txt \
  COUNTS_RECORD=$(METAL_RESULTS)/cell_counts.txt COUNTS_RUN="$(METAL_RUN)" \
  PIN_MAP_DIR=$(METAL_CHECKS)/pin_map SPARE_CHECK_DEF=$(METAL_FINAL)/pwlc.def

.PHONY: metal-own-checks metal-check-floorplan-final metal-check-floorplan-bad metal-lane-timing metal-clock-tree \
  metal-cell-counts metal-compare-lef metal-compare-lef-bad
metal-own-checks: $(METAL_DESIGN)/design.json $(ECO_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(METAL_OWN_CHECKS)" $(METAL_CHECK_VARS)

metal-check-floorplan-final metal-check-floorplan-bad: metal-%:
	mkdir -p $(METAL_CHECKS)/pnr
	$(MAKE) --no-print-directory $* PNR_FINAL=$(METAL_FINAL) PNR_WORK=$(METAL_CHECKS)/pnr PNR_REPORTS=$(METAL_CHECKS)/pnr/reports \
	  FLOORPLAN_SPARE_FLOPS='$(subst $$,$$$$,$(SPARE_FLOP_NAMES))'

metal-lane-timing metal-clock-tree: metal-%:
	$(MAKE) --no-print-directory $* $(METAL_CHECK_VARS)

metal-cell-counts: $(ECO_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory cell-counts $(METAL_CHECK_VARS)

# The change must leave release 1.4's abstract as it was. The comparison
# must fail on the metal layout's abstract with the core_clk pin moved by one
# track, on that pin alone.
metal-compare-lef:
	$(PYTHON) scripts/compare_lef.py handoff/spare/pwlc.lef $(METAL_HANDOFF)/pwlc.lef

metal-compare-lef-bad:
	mkdir -p $(METAL_CHECKS)
	sed 's/RECT  413.18 2142 413.38 2142.72 ;/RECT  413.66 2142 413.86 2142.72 ;/' $(METAL_HANDOFF)/pwlc.lef \
	  > $(METAL_CHECKS)/moved_pin.lef
	! cmp -s $(METAL_HANDOFF)/pwlc.lef $(METAL_CHECKS)/moved_pin.lef
	! $(PYTHON) scripts/compare_lef.py handoff/spare/pwlc.lef $(METAL_CHECKS)/moved_pin.lef > $(METAL_CHECKS)/compare_lef_bad.out
	cat $(METAL_CHECKS)/compare_lef_bad.out
	grep -q "^DIFFERS pin core_clk differs" $(METAL_CHECKS)/compare_lef_bad.out
	test "$$(grep -c '^DIFFERS' $(METAL_CHECKS)/compare_lef_bad.out)" -eq 1
	@echo "the abstract comparison broke on the moved core_clk pin, as it must"

# records in runs/metal, named after the layout run:
# make metal-results-commit METAL_RUN="metal1, commit 1234567"
.PHONY: metal-results-commit metal-lane-timing-commit metal-clock-tree-commit metal-cell-counts-commit metal-used-commit
metal-results-commit: metal-lane-timing-commit metal-clock-tree-commit metal-cell-counts-commit metal-used-commit metal-masks-commit

metal-lane-timing-commit metal-clock-tree-commit: metal-%-commit:
	$(MAKE) --no-print-directory $* $(METAL_CHECK_VARS)
	mkdir -p $(METAL_RESULTS)
	{ echo "written by make metal-$* (scripts/layout_timing.py) on the metal layout$(if $(METAL_RUN), $(METAL_RUN))"; \
	  cat $(METAL_CHECKS)/timing/$(subst -,_,$*).txt; } > $(METAL_RESULTS)/$(subst -,_,$*).txt

metal-cell-counts-commit: $(ECO_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory cell-counts-commit $(METAL_CHECK_VARS)

# the used spares, the plan's report and the spare map of the free spares
metal-used-commit: check-spares-metal
	mkdir -p $(METAL_RESULTS)
	cp $(METAL_FINAL)/used_spares.txt $(METAL_RESULTS)/used_spares.txt
	cp $(METAL_FINAL)/plan_report.txt $(METAL_RESULTS)/plan_report.txt
	cp $(METAL_SPARE_DIR)/spare_map.txt $(METAL_RESULTS)/spare_map.txt
