# 160 MHz grade: hand-off views, own checks and equivalence of its layout, and
# its CI steps. The release's rules run with the grade's folders, netlists and
# constraints, as tools/eco.mk runs them for the ECO (tools/g160.mk makes the
# design copy, the synthesis and the layout).

# The views and checks read G160_FINAL, which has the file names of
# build/pnr/final. A trial on another layout points G160_FINAL at a folder of
# copies, with G160_HANDOFF and G160_CHECKS in a scratch folder, and
# G160_COMMITTED and G160_RESULTS too if a commit target is tried.
G160_FINAL ?= $(G160_DIR)/pnr/final
G160_HANDOFF ?= $(G160_DIR)/handoff
G160_CHECKS ?= $(G160_DIR)/checks
G160_COMMITTED ?= handoff/g160
G160_RESULTS ?= runs/g160
G160_RUN ?=
# the grade's constraints: $(G160_SDC_STEM)_func.sdc and _scan.sdc
G160_SDC_STEM := constraints/pwlc_160

# hand-off views
# The release's rules with the grade's folders and constraints. A missing
# layout file calls the grade's layout flow, as a missing release file calls
# the release's.
G160_HANDOFF_VARS = HANDOFF_LAYOUT=$(G160_FINAL) HANDOFF_DIR=$(G160_HANDOFF) HANDOFF_LAYOUT_RULE=g160-layout \
  HANDOFF_COMMIT_DIR=$(G160_COMMITTED) HANDOFF_SDC_STEM=$(G160_SDC_STEM) LIBERTY_DIR=$(G160_HANDOFF) \
  LIBERTY_DEF=$(G160_FINAL)/pwlc.def LIBERTY_COMMIT_DIR=$(G160_COMMITTED)

.PHONY: g160-handoff g160-handoff-commit
g160-handoff:
	$(MAKE) --no-print-directory handoff $(G160_HANDOFF_VARS)

g160-handoff-commit:
	$(MAKE) --no-print-directory handoff-commit handoff-liberty-commit $(G160_HANDOFF_VARS)

# own checks
# Every own check of the release runs on the grade's layout, its views and the
# design copy's benches, and writes under G160_CHECKS. The grade is laid out
# by the release's scan scripts, so the release's chain rules hold. Lane
# timing and the clock tree are timed under the grade's constraints, and the
# tree holds each SRAM macro's clock lead to G160_MACRO_LEAD at the slow
# corner. Placed cells are counted against the grade's own synthesis, and their
# total is not held to a stated figure until G160_COUNTS_PLACED gives one.
G160_MACRO_LEAD ?= 0.2
G160_COUNTS_PLACED ?=
G160_OWN_CHECKS ?= $(patsubst check-floorplan-%,g160-check-floorplan-%,$(OWN_CHECKS)) g160-compare-lef g160-compare-lef-bad

G160_CHECK_VARS = $(G160_HANDOFF_VARS) NETLIST=$(G160_FINAL)/pwlc.v DEF=$(G160_FINAL)/pwlc.def \
  SCAN_DIR=$(G160_CHECKS)/scan SCAN_BENCH=$(G160_DESIGN)/tb/scan/scan_tb.sv \
  RESET_DIR=$(G160_CHECKS)/reset_sim RESET_BENCH_DIR=$(G160_DESIGN)/tb/reset UTIL_DIR=$(G160_CHECKS)/util \
  TIMING_OUT=$(G160_CHECKS)/timing TIMING_SDC=$(G160_SDC) MACRO_LEAD=$(G160_MACRO_LEAD) \
  COUNTS_DIR=$(G160_CHECKS)/counts COUNTS_NETLIST=$(G160_SYN_DIR)/pwlc.v COUNTS_DEF=$(G160_FINAL)/pwlc.def \
  COUNTS_PLACED=$(G160_COUNTS_PLACED) COUNTS_TARGET=g160-cell-counts \
  COUNTS_RECORD=$(G160_RESULTS)/cell_counts.txt COUNTS_RUN="$(G160_RUN)" \
  PIN_MAP_DIR=$(G160_CHECKS)/pin_map

.PHONY: g160-own-checks g160-check-floorplan-final g160-check-floorplan-bad g160-lane-timing g160-clock-tree \
  g160-cell-counts
g160-own-checks: $(G160_DESIGN)/design.json $(G160_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(G160_OWN_CHECKS)" $(G160_CHECK_VARS)

# The floorplan checks take the final DEF and their output folder from the
# layout flow's variables, and the flow settings from the grade's layout
# configuration. The grade's layout variables are given first and the folders
# after them, since the last setting of a variable wins, so that the checks
# never write into the grade's layout folder.
G160_FLOORPLAN_VARS = $(G160_PNR_VARS) PNR_FINAL=$(G160_FINAL) PNR_WORK=$(G160_CHECKS)/pnr \
  PNR_REPORTS=$(G160_CHECKS)/pnr/reports

g160-check-floorplan-final g160-check-floorplan-bad: g160-%:
	mkdir -p $(G160_CHECKS)/pnr
	$(MAKE) --no-print-directory $* $(G160_FLOORPLAN_VARS)

g160-lane-timing g160-clock-tree: g160-%:
	$(MAKE) --no-print-directory $* $(G160_CHECK_VARS)

g160-cell-counts: $(G160_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory cell-counts $(G160_CHECK_VARS)

# records in runs/g160, named after the layout run:
# make g160-results-commit G160_RUN="g160_route2, commit 1234567"
.PHONY: g160-results-commit g160-lane-timing-commit g160-clock-tree-commit g160-cell-counts-commit
g160-results-commit: g160-lane-timing-commit g160-clock-tree-commit g160-cell-counts-commit

g160-lane-timing-commit g160-clock-tree-commit: g160-%-commit:
	$(MAKE) --no-print-directory $* $(G160_CHECK_VARS)
	mkdir -p $(G160_RESULTS)
	{ echo "written by make g160-$* (scripts/layout_timing.py) on the 160 MHz grade's layout$(if $(G160_RUN), $(G160_RUN))"; \
	  cat $(G160_CHECKS)/timing/$(subst -,_,$*).txt; } > $(G160_RESULTS)/$(subst -,_,$*).txt

g160-cell-counts-commit: $(G160_SYN_DIR)/pwlc.v
	$(MAKE) --no-print-directory cell-counts-commit $(G160_CHECK_VARS)

# equivalence of a grade netlist
# As in eqcheck-place: scan_en is held low and scan_out is taken off both
# designs. The reference is the grade's RTL, with the grade's synthesis stages
# as hints. The default is the netlist of global placement, CI's last layout
# stage (make g160-ci-flow); G160_NETLIST names another, such as
# build/g160/pnr/final/pwlc.v. Each netlist has a job folder of its own.
# The grade's layout results follow G160_PNR_WORK (tools/g160.mk), which takes
# its real path from tools/pnr.mk, read after this file, so they appear in
# recipes only.
G160_PNR_RESULTS = $(G160_PNR_WORK)/results/ihp-sg13g2/pwlc/base
G160_NETLIST ?= $(G160_PNR_RESULTS)/3_3_place_gp.v
# job folder: eq_ and the netlist's name, or its folder's for a pwlc.v (eq_final, eq_syn)
g160_eq_name = $(if $(filter pwlc,$(1)),$(notdir $(patsubst %/,%,$(dir $(G160_NETLIST)))),$(1))
G160_EQ_DIR = $(if $(realpath build),$(realpath build),$(CURDIR)/build)/g160/eq_$(call g160_eq_name,$(basename $(notdir $(G160_NETLIST))))

.PHONY: eqcheck-g160
eqcheck-g160: $(G160_SYN_DIR)/pwlc.v
	test -s $(G160_NETLIST)
	rm -rf $(G160_EQ_DIR)
	mkdir -p $(G160_EQ_DIR)/in
	$(GATESYN) ref --top pwlc -G FRAC_W=$(FRAC_W) --ignore-assertions --lib $(STDCELL_LIB) --lib $(SRAM_LIB) \
	  --remove-port scan_out --findings $(G160_EQ_DIR)/in/ref.findings -o $(G160_EQ_DIR)/in/ref.v $(G160_RTL_FILES)
	$(PYTHON) tools/drop_ports.py --top pwlc --port scan_out $(G160_NETLIST) $(G160_EQ_DIR)/in/pwlc.v
	cp -r $(G160_SYN_DIR)/stages $(G160_EQ_DIR)/in/stages
	$(call eqcheck_job,$(G160_EQ_DIR))
	cd $(G160_EQ_DIR) && $(EQCHECK) --config job.yaml

# CI
# The grade's synthesis, then the release's CI flow through global placement
# with the grade's layout variables, and the grade's early sign-off on the
# database it placed. The release's rule starts from the release's synthesis
# (its prerequisite synth), which the grade does not use, so -o leaves that
# alone. The layout runs in the grade's own folder, so global placement
# is redone only when its inputs have changed.
G160_SIGNOFF_CONFIG := signoff/pwlc_160.toml

.PHONY: g160-ci-flow g160-early-signoff
g160-ci-flow: g160-synth
	$(MAKE) --no-print-directory ci-flow -o synth $(G160_PNR_VARS)

g160-early-signoff:
	test -s $(G160_PNR_RESULTS)/3_3_place_gp.def
	signoff run $(G160_SIGNOFF_CONFIG) --early $(G160_PNR_RESULTS)/3_3_place_gp.def --out build/signoff/ci_early_160
