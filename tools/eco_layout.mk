# raw-output ECO on the routed release database, in the layout flow's setting

# The ECO runs as a flow variant of its own, from a copy of the release's
# final database. Its script writes the fill stage's database; the flow's
# final report and GDS merge follow, then the final DEF and metal fill as for
# the release. The layout lands in build/eco/layout.
ECO_THREADS ?= 4
ECO_PNR_WORK = $(PNR_BUILD)/eco/pnr
ECO_PNR_RESULTS = $(ECO_PNR_WORK)/results/ihp-sg13g2/pwlc/raw
ECO_PNR_LOGS = $(ECO_PNR_WORK)/logs/ihp-sg13g2/pwlc/raw
ECO_LAYOUT ?= $(ECO_DIR)/layout
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_PNR_WORK) FLOW_VARIANT=raw \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_FLOW_SDC) PWLC_FLOW_SDC=$(PNR_FLOW_SDC)
ECO_PNR_INPUTS = flow/eco_raw.tcl $(PNR_FINAL)/pwlc.odb $(PNR_FINAL)/pwlc.sdc

.PHONY: eco-layout eco-route

# The script runs again only when the release database or the script
# changes in content.
eco-route:
	test -s $(PNR_FINAL)/pwlc.odb || $(MAKE) --no-print-directory final
	mkdir -p $(ECO_PNR_RESULTS) $(ECO_PNR_LOGS)
	sha256sum $(ECO_PNR_INPUTS) > $(ECO_PNR_WORK)/inputs.sha256.new
	if ! cmp -s $(ECO_PNR_WORK)/inputs.sha256.new $(ECO_PNR_WORK)/inputs.sha256 || ! test -s $(ECO_PNR_RESULTS)/6_1_fill.odb; then \
	  rm -f $(ECO_PNR_RESULTS)/6_* $(ECO_PNR_WORK)/inputs.sha256 && \
	  cp $(PNR_FINAL)/pwlc.odb $(ECO_PNR_RESULTS)/eco_start.odb && \
	  cp $(PNR_FINAL)/pwlc.sdc $(ECO_PNR_RESULTS)/eco_start.sdc && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_raw.tcl RUN_LOG_NAME_STEM=eco_raw > $(ECO_PNR_LOGS)/eco_raw.out 2>&1 \
	    || { tail -n 40 $(ECO_PNR_LOGS)/eco_raw.out; exit 1; }; \
	fi
	mv $(ECO_PNR_WORK)/inputs.sha256.new $(ECO_PNR_WORK)/inputs.sha256
	grep "FLW-095" $(ECO_PNR_LOGS)/eco_raw.out

# final report, GDS merge, final DEF and metal fill; the files in
# build/eco/layout change only where their content does
eco-layout: eco-route
	$(ECO_ORFS) -o $(ECO_PNR_RESULTS)/6_1_fill.odb -o $(ECO_PNR_RESULTS)/6_1_fill.sdc do-6_report do-gds \
	  > $(ECO_PNR_LOGS)/finish.out 2>&1 || { tail -n 40 $(ECO_PNR_LOGS)/finish.out; exit 1; }
	mkdir -p $(ECO_LAYOUT)
	cmp -s $(ECO_PNR_RESULTS)/6_1_fill.sdc $(ECO_PNR_RESULTS)/6_final.sdc || cp $(ECO_PNR_RESULTS)/6_1_fill.sdc $(ECO_PNR_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_def.tcl FINAL_DEF=$(ECO_PNR_WORK)/final_def.def RUN_LOG_NAME_STEM=final_def \
	  > $(ECO_PNR_LOGS)/final_def.out 2>&1 || { tail -n 20 $(ECO_PNR_LOGS)/final_def.out; exit 1; }
	cmp -s $(ECO_PNR_WORK)/final_def.def $(ECO_LAYOUT)/pwlc.def || cp $(ECO_PNR_WORK)/final_def.def $(ECO_LAYOUT)/pwlc.def
	for ext in odb v sdc; do cmp -s $(ECO_PNR_RESULTS)/6_final.$$ext $(ECO_LAYOUT)/pwlc.$$ext || cp $(ECO_PNR_RESULTS)/6_final.$$ext $(ECO_LAYOUT)/pwlc.$$ext; done
	cmp -s $(ECO_PNR_RESULTS)/eco_removed_cells.txt $(ECO_LAYOUT)/removed_cells.txt || cp $(ECO_PNR_RESULTS)/eco_removed_cells.txt $(ECO_LAYOUT)/removed_cells.txt
	sha256sum $(ECO_PNR_RESULTS)/6_final.gds flow/metal_fill.py > $(ECO_PNR_WORK)/fill.sha256.new
	if ! cmp -s $(ECO_PNR_WORK)/fill.sha256.new $(ECO_PNR_WORK)/fill.sha256 || ! test -s $(ECO_LAYOUT)/pwlc.gds; then \
	  $(PYTHON) flow/metal_fill.py $(ECO_PNR_RESULTS)/6_final.gds $(ECO_LAYOUT)/pwlc.gds.new --processes $(ECO_THREADS) \
	    > $(ECO_PNR_WORK)/metal_fill.log && mv $(ECO_LAYOUT)/pwlc.gds.new $(ECO_LAYOUT)/pwlc.gds; \
	fi
	cat $(ECO_PNR_WORK)/metal_fill.log
	mv $(ECO_PNR_WORK)/fill.sha256.new $(ECO_PNR_WORK)/fill.sha256
