# metal-only change on release 1.4's routed database, in the layout flow's setting

METAL_SYN_DIR := build/metal/syn
METAL_RTL_FILES = $(sort $(wildcard $(METAL_DESIGN)/rtl/*.sv))

.PHONY: metal-synth
metal-synth: $(METAL_SYN_DIR)/pwlc.v

# The second patched copy is synthesized exactly as release 1.1 was. Its
# netlist is the reference of sign-off's equivalence check.
$(METAL_SYN_DIR)/pwlc.v: $(METAL_DESIGN)/design.json tools/synth.tcl $(SYN_SDC)
	mkdir -p $(METAL_SYN_DIR)
	$(GATESYN) tools/synth.tcl $(METAL_SYN_DIR) $(FRAC_W) $(SYN_SDC) $(METAL_RTL_FILES) > $(METAL_SYN_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(METAL_SYN_DIR)/synth.log; exit 1; }
	! grep -h "SDC-002" $(METAL_SYN_DIR)/synth.log
	cat $(METAL_SYN_DIR)/counts.txt

# The change runs as a flow variant of its own from a copy of release 1.4's
# final database. Its plan is made from release 1.4's final DEF; the flow's
# final report and GDS merge follow, then the final DEF and metal fill. The
# layout lands in build/metal/layout.
METAL_THREADS ?= 4
METAL_PNR_WORK = $(PNR_BUILD)/metal/pnr
METAL_PNR_RESULTS = $(METAL_PNR_WORK)/results/ihp-sg13g2/pwlc/metal
METAL_PNR_LOGS = $(METAL_PNR_WORK)/logs/ihp-sg13g2/pwlc/metal
METAL_PNR_REPORTS = $(METAL_PNR_WORK)/reports/ihp-sg13g2/pwlc/metal
METAL_PLAN_DIR = $(PNR_BUILD)/metal/plan
METAL_LAYOUT ?= build/metal/layout
METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(METAL_PNR_WORK) FLOW_VARIANT=metal \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(METAL_THREADS) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_FLOW_SDC) PWLC_FLOW_SDC=$(PNR_FLOW_SDC)
METAL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
METAL_PLAN_INPUTS = scripts/metal_plan.py $(SPARE_LAYOUT)/pwlc.def $(SPARE_LAYOUT)/plan_report.txt
METAL_PNR_INPUTS = flow/eco_metal.tcl $(SPARE_LAYOUT)/pwlc.odb $(SPARE_LAYOUT)/pwlc.sdc $(METAL_PLAN_DIR)/plan.txt

.PHONY: metal-plan metal-route metal-layout

# spares, nets and pins, redone only when release 1.4's layout or the
# planner changes in content
metal-plan:
	test -s $(SPARE_LAYOUT)/pwlc.odb || $(MAKE) --no-print-directory spare-layout
	mkdir -p $(METAL_PLAN_DIR)
	sha256sum $(METAL_PLAN_INPUTS) > $(METAL_PLAN_DIR)/inputs.sha256.new
	if ! cmp -s $(METAL_PLAN_DIR)/inputs.sha256.new $(METAL_PLAN_DIR)/inputs.sha256 || ! test -s $(METAL_PLAN_DIR)/plan.txt; then \
	  rm -f $(METAL_PLAN_DIR)/inputs.sha256 && \
	  $(PYTHON) scripts/metal_plan.py --def $(SPARE_LAYOUT)/pwlc.def --lib $(METAL_LIB) \
	    --plan-report $(SPARE_LAYOUT)/plan_report.txt --out $(METAL_PLAN_DIR)/plan.txt.new \
	    --used $(METAL_PLAN_DIR)/used_spares.txt --report $(METAL_PLAN_DIR)/report.txt \
	    && mv $(METAL_PLAN_DIR)/plan.txt.new $(METAL_PLAN_DIR)/plan.txt; \
	fi
	mv $(METAL_PLAN_DIR)/inputs.sha256.new $(METAL_PLAN_DIR)/inputs.sha256
	cat $(METAL_PLAN_DIR)/report.txt

# The script runs again only when the start, the plan or the script changes
# in content.
metal-route: metal-start-check metal-plan
	mkdir -p $(METAL_PNR_RESULTS) $(METAL_PNR_LOGS)
	sha256sum $(METAL_PNR_INPUTS) > $(METAL_PNR_WORK)/inputs.sha256.new
	if ! cmp -s $(METAL_PNR_WORK)/inputs.sha256.new $(METAL_PNR_WORK)/inputs.sha256 || ! test -s $(METAL_PNR_RESULTS)/6_1_fill.odb; then \
	  rm -f $(METAL_PNR_RESULTS)/6_* $(METAL_PNR_WORK)/inputs.sha256 && \
	  cp $(SPARE_LAYOUT)/pwlc.odb $(METAL_PNR_RESULTS)/metal_start.odb && \
	  cp $(SPARE_LAYOUT)/pwlc.sdc $(METAL_PNR_RESULTS)/metal_start.sdc && \
	  $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=eco_metal \
	    METAL_PLAN=$(METAL_PLAN_DIR)/plan.txt > $(METAL_PNR_LOGS)/eco_metal.out 2>&1 \
	    || { tail -n 40 $(METAL_PNR_LOGS)/eco_metal.out; exit 1; }; \
	fi
	mv $(METAL_PNR_WORK)/inputs.sha256.new $(METAL_PNR_WORK)/inputs.sha256
	grep "FLW-098[79]\|FLW-0996\|FLW-1000" $(METAL_PNR_LOGS)/eco_metal.out

# final report, GDS merge, final DEF and metal fill; the files in
# build/metal/layout change only where their content does
metal-layout: metal-route
	$(METAL_ORFS) -o $(METAL_PNR_RESULTS)/6_1_fill.odb -o $(METAL_PNR_RESULTS)/6_1_fill.sdc do-6_report do-gds \
	  > $(METAL_PNR_LOGS)/finish.out 2>&1 || { tail -n 40 $(METAL_PNR_LOGS)/finish.out; exit 1; }
	mkdir -p $(METAL_LAYOUT)
	cmp -s $(METAL_PNR_RESULTS)/6_1_fill.sdc $(METAL_PNR_RESULTS)/6_final.sdc || cp $(METAL_PNR_RESULTS)/6_1_fill.sdc $(METAL_PNR_RESULTS)/6_final.sdc
	$(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_def.tcl FINAL_DEF=$(METAL_PNR_WORK)/final_def.def RUN_LOG_NAME_STEM=final_def \
	  > $(METAL_PNR_LOGS)/final_def.out 2>&1 || { tail -n 20 $(METAL_PNR_LOGS)/final_def.out; exit 1; }
	cmp -s $(METAL_PNR_WORK)/final_def.def $(METAL_LAYOUT)/pwlc.def || cp $(METAL_PNR_WORK)/final_def.def $(METAL_LAYOUT)/pwlc.def
	for ext in odb v sdc; do cmp -s $(METAL_PNR_RESULTS)/6_final.$$ext $(METAL_LAYOUT)/pwlc.$$ext || cp $(METAL_PNR_RESULTS)/6_final.$$ext $(METAL_LAYOUT)/pwlc.$$ext; done
	for file in used_spares touched_nets; do cmp -s $(METAL_PNR_RESULTS)/metal_$$file.txt $(METAL_LAYOUT)/$$file.txt || cp $(METAL_PNR_RESULTS)/metal_$$file.txt $(METAL_LAYOUT)/$$file.txt; done
	cmp -s $(METAL_PLAN_DIR)/report.txt $(METAL_LAYOUT)/plan_report.txt || cp $(METAL_PLAN_DIR)/report.txt $(METAL_LAYOUT)/plan_report.txt
	sha256sum $(METAL_PNR_RESULTS)/6_final.gds flow/metal_fill.py > $(METAL_PNR_WORK)/fill.sha256.new
	if ! cmp -s $(METAL_PNR_WORK)/fill.sha256.new $(METAL_PNR_WORK)/fill.sha256 || ! test -s $(METAL_LAYOUT)/pwlc.gds; then \
	  $(PYTHON) flow/metal_fill.py $(METAL_PNR_RESULTS)/6_final.gds $(METAL_LAYOUT)/pwlc.gds.new --processes $(METAL_THREADS) \
	    > $(METAL_PNR_WORK)/metal_fill.log && mv $(METAL_LAYOUT)/pwlc.gds.new $(METAL_LAYOUT)/pwlc.gds; \
	fi
	cat $(METAL_PNR_WORK)/metal_fill.log
	mv $(METAL_PNR_WORK)/fill.sha256.new $(METAL_PNR_WORK)/fill.sha256

# the raw flag's route at the slow corner, with the parasitics of a sign-off
# run of the metal configuration: make metal-route-report METAL_SPEF=...
METAL_SPEF ?= build/signoff/pwlc_metal/parasitics/slow_1p08V_125C.spef
METAL_ROUTE_DIR = build/metal/route_report
.PHONY: metal-route-report
metal-route-report:
	test -s $(METAL_SPEF)
	mkdir -p $(METAL_ROUTE_DIR)
	ROUTE_ODB=$(METAL_LAYOUT)/pwlc.odb ROUTE_SPEF=$(METAL_SPEF) ROUTE_SDC=constraints/pwlc_func.sdc \
	  ROUTE_LIBS="$(METAL_LIB) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
	  $(LAYPNR) -threads 4 -exit scripts/metal_route_report.tcl > $(METAL_ROUTE_DIR)/route.log 2>&1 \
	  || { tail -n 20 $(METAL_ROUTE_DIR)/route.log; exit 1; }
	grep "^ROUTE \|slack" $(METAL_ROUTE_DIR)/route.log
	! grep "ROUTE ERROR" $(METAL_ROUTE_DIR)/route.log

# start and mask comparisons
# The change must fit release 1.4's masks as released, so the start's GDS is
# compared, before any change, with the committed digest of every layer of
# the released GDS; a difference below Metal1 stops the stage. The finished
# layout is compared with its start the same way, and the layers that differ
# are the masks that the change needs.
METAL_BASE_DIGEST := handoff/spare/base_layers.txt
METAL_COMPARE_DIR = build/metal/compare
GDS_LAYERS = $(PYTHON) scripts/gds_layers.py

.PHONY: metal-start-check metal-start-check-bad metal-compare-gds metal-compare-gds-bad metal-masks-commit
metal-start-check:
	test -s $(SPARE_LAYOUT)/pwlc.gds || $(MAKE) --no-print-directory spare-layout
	mkdir -p $(METAL_COMPARE_DIR)
	sha256sum $(SPARE_LAYOUT)/pwlc.gds $(METAL_BASE_DIGEST) scripts/gds_layers.py > $(METAL_COMPARE_DIR)/start.sha256.new
	if ! cmp -s $(METAL_COMPARE_DIR)/start.sha256.new $(METAL_COMPARE_DIR)/start.sha256 || ! test -s $(METAL_COMPARE_DIR)/start.txt; then \
	  rm -f $(METAL_COMPARE_DIR)/start.sha256 && \
	  $(GDS_LAYERS) compare $(METAL_BASE_DIGEST) $(SPARE_LAYOUT)/pwlc.gds --report $(METAL_COMPARE_DIR)/start.txt.new \
	    > $(METAL_COMPARE_DIR)/start.out 2>&1 || { cat $(METAL_COMPARE_DIR)/start.out; exit 1; }; \
	  mv $(METAL_COMPARE_DIR)/start.txt.new $(METAL_COMPARE_DIR)/start.txt; \
	fi
	mv $(METAL_COMPARE_DIR)/start.sha256.new $(METAL_COMPARE_DIR)/start.sha256
	tail -n 2 $(METAL_COMPARE_DIR)/start.txt

# must fail on a start with one cell moved by a site
metal-start-check-bad:
	test -s $(SPARE_LAYOUT)/pwlc.gds
	mkdir -p $(METAL_COMPARE_DIR)/bad
	$(PYTHON) tests/cases/move_one_cell.py $(SPARE_LAYOUT)/pwlc.gds $(METAL_COMPARE_DIR)/bad/moved_start.gds
	! $(GDS_LAYERS) compare $(METAL_BASE_DIGEST) $(METAL_COMPARE_DIR)/bad/moved_start.gds > $(METAL_COMPARE_DIR)/bad/start.out 2>&1
	grep "^DIFFERS" $(METAL_COMPARE_DIR)/bad/start.out | grep " base " | head
	grep -q "^DIFFERS 1/0 Activ.drawing base" $(METAL_COMPARE_DIR)/bad/start.out
	grep -q "^BASE LAYERS DIFFER" $(METAL_COMPARE_DIR)/bad/start.out
	rm -f $(METAL_COMPARE_DIR)/bad/moved_start.gds
	@echo "the start comparison failed on a start with one cell moved, as it must"

metal-compare-gds:
	test -s $(METAL_LAYOUT)/pwlc.gds
	mkdir -p $(METAL_COMPARE_DIR)
	$(GDS_LAYERS) compare $(SPARE_LAYOUT)/pwlc.gds $(METAL_LAYOUT)/pwlc.gds --report $(METAL_COMPARE_DIR)/masks.txt \
	  > $(METAL_COMPARE_DIR)/masks.out 2>&1 || { cat $(METAL_COMPARE_DIR)/masks.out; exit 1; }
	grep "^DIFFERS" $(METAL_COMPARE_DIR)/masks.txt || true
	tail -n 2 $(METAL_COMPARE_DIR)/masks.txt

# must fail on the metal layout with one cell moved by a site
metal-compare-gds-bad:
	test -s $(METAL_LAYOUT)/pwlc.gds
	mkdir -p $(METAL_COMPARE_DIR)/bad
	$(PYTHON) tests/cases/move_one_cell.py $(METAL_LAYOUT)/pwlc.gds $(METAL_COMPARE_DIR)/bad/moved_metal.gds
	! $(GDS_LAYERS) compare $(SPARE_LAYOUT)/pwlc.gds $(METAL_COMPARE_DIR)/bad/moved_metal.gds > $(METAL_COMPARE_DIR)/bad/masks.out 2>&1
	grep "^DIFFERS" $(METAL_COMPARE_DIR)/bad/masks.out | grep " base " | head
	grep -q "^BASE LAYERS DIFFER" $(METAL_COMPARE_DIR)/bad/masks.out
	rm -f $(METAL_COMPARE_DIR)/bad/moved_metal.gds
	@echo "the mask comparison failed on the metal layout with one cell moved, as it must"

# the list of masks that change, in runs/metal: make metal-masks-commit METAL_RUN="metal1, commit 1234567"
metal-masks-commit: metal-compare-gds
	mkdir -p $(METAL_RESULTS)
	{ echo "written by make metal-masks-commit (scripts/gds_layers.py) from release 1.4's and 1.5's GDS$(if $(METAL_RUN), $(METAL_RUN))"; \
	  cat $(METAL_COMPARE_DIR)/masks.txt; } > $(METAL_RESULTS)/mask_layers.txt

# pictures: the touched nets alone on the floorplan, and the whole final layout
.PHONY: metal-pictures
metal-pictures:
	test -s $(METAL_LAYOUT)/pwlc.def
	mkdir -p runs
	rm -f runs/metal_marked.png runs/metal_final.png
	QT_QPA_PLATFORM=offscreen $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture_metal.tcl OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  PICTURE_DEF=$(CURDIR)/$(METAL_LAYOUT)/pwlc.def PICTURE_NETS=$(CURDIR)/$(METAL_LAYOUT)/touched_nets.txt \
	  PICTURE_FILE=$(CURDIR)/runs/metal_marked.png RUN_LOG_NAME_STEM=picture_metal
	QT_QPA_PLATFORM=offscreen $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  PICTURE_DEF=$(CURDIR)/$(METAL_LAYOUT)/pwlc.def PICTURE_FILE=$(CURDIR)/runs/metal_final.png RUN_LOG_NAME_STEM=picture_final
	test -s runs/metal_marked.png
	test -s runs/metal_final.png
