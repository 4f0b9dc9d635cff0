# spare cells on the routed database of release 1.2, in the layout flow's setting

# The plan of clusters and sites is made from release 1.2's final DEF, and
# the spare ECO runs as a flow variant of its own from a copy of release
# 1.2's final database. As for the raw-output ECO, the flow's final report
# and GDS merge follow, then the final DEF and metal fill. The layout lands
# in build/spare/layout.
SPARE_DIR := build/spare
SPARE_THREADS ?= 4
SPARE_PNR_WORK = $(PNR_BUILD)/spare/pnr
SPARE_PNR_RESULTS = $(SPARE_PNR_WORK)/results/ihp-sg13g2/pwlc/spare
SPARE_PNR_LOGS = $(SPARE_PNR_WORK)/logs/ihp-sg13g2/pwlc/spare
SPARE_PNR_REPORTS = $(SPARE_PNR_WORK)/reports/ihp-sg13g2/pwlc/spare
SPARE_PLAN_DIR = $(PNR_BUILD)/spare/plan
SPARE_LAYOUT ?= $(SPARE_DIR)/layout
SPARE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(SPARE_PNR_WORK) FLOW_VARIANT=spare \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(SPARE_THREADS) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_FLOW_SDC) PWLC_FLOW_SDC=$(PNR_FLOW_SDC)
SPARE_PNR_INPUTS = flow/eco_spare.tcl $(ECO_LAYOUT)/pwlc.odb $(ECO_LAYOUT)/pwlc.sdc $(SPARE_PLAN_DIR)/plan.txt

# Each layout's plan is committed with the digest of the DEF it was made
# from (flow/spare_plan for release 1.4, flow/lp/spare_plan and
# flow/lp2/spare_plan for the respins, tools/lp.mk), and the layout reads
# that plan. The planner breaks ties between equal distances in numpy's sort
# order, and numpy sorts on the widest vector unit that it finds, so two
# hosts can plan differently from the same DEF. It therefore runs with numpy
# held to its AVX2 dispatch (X86_V3); a host without AVX2 stops there.
SPARE_PLAN_COMMITTED ?= flow/spare_plan
SPARE_PLAN_NUMPY ?= NPY_ENABLE_CPU_FEATURES=X86_V3
SPARE_PLANNER = $(PYTHON) scripts/spare_plan.py $(foreach lef,$(PNR_LEFS),--lef $(lef))
SPARE_PLAN_CHECK ?= $(SPARE_PLAN_DIR)/check

.PHONY: spare-plan spare-plan-commit check-spare-plan check-spare-plan-bad spare-route spare-layout

# the committed plan, taken only for the DEF it was made from
spare-plan:
	test -s $(ECO_LAYOUT)/pwlc.odb || $(MAKE) --no-print-directory eco-layout
	mkdir -p $(SPARE_PLAN_DIR)
	test -s $(SPARE_PLAN_COMMITTED)/plan.txt && test -s $(SPARE_PLAN_COMMITTED)/report.txt
	made="$$(cut -d ' ' -f 1 $(SPARE_PLAN_COMMITTED)/def.sha256)"; now="$$(sha256sum < $(ECO_LAYOUT)/pwlc.def | cut -d ' ' -f 1)"; \
	  test -n "$$made" && test "$$made" = "$$now" \
	  || { echo "FAIL $(SPARE_PLAN_COMMITTED) was planned on a DEF with SHA-256 $$made, and $(ECO_LAYOUT)/pwlc.def has $$now"; exit 1; }
	cmp -s $(SPARE_PLAN_COMMITTED)/plan.txt $(SPARE_PLAN_DIR)/plan.txt || cp $(SPARE_PLAN_COMMITTED)/plan.txt $(SPARE_PLAN_DIR)/plan.txt
	cmp -s $(SPARE_PLAN_COMMITTED)/report.txt $(SPARE_PLAN_DIR)/report.txt || cp $(SPARE_PLAN_COMMITTED)/report.txt $(SPARE_PLAN_DIR)/report.txt
	head -n 6 $(SPARE_PLAN_DIR)/report.txt

# a new plan from the layout's DEF, into the committed folder
spare-plan-commit:
	test -s $(ECO_LAYOUT)/pwlc.def
	mkdir -p $(SPARE_PLAN_COMMITTED)
	$(SPARE_PLAN_NUMPY) $(SPARE_PLANNER) --def $(ECO_LAYOUT)/pwlc.def \
	  --out $(SPARE_PLAN_COMMITTED)/plan.txt --report $(SPARE_PLAN_COMMITTED)/report.txt
	sha256sum $(ECO_LAYOUT)/pwlc.def > $(SPARE_PLAN_COMMITTED)/def.sha256

# The planner must remake the committed plan and report byte for byte from
# the DEF they were made from (scripts/check_spare_plan.py).
SPARE_PLAN_CHECKER = $(PYTHON) scripts/check_spare_plan.py --def $(ECO_LAYOUT)/pwlc.def $(foreach lef,$(PNR_LEFS),--lef $(lef))

check-spare-plan:
	mkdir -p $(SPARE_PLAN_CHECK)
	$(SPARE_PLAN_NUMPY) $(SPARE_PLAN_CHECKER) --committed $(SPARE_PLAN_COMMITTED) --out $(SPARE_PLAN_CHECK)/good \
	  > $(SPARE_PLAN_CHECK)/good.out 2>&1; status=$$?; cat $(SPARE_PLAN_CHECK)/good.out; exit $$status

# The check must fail on a committed plan with one cell a site away, on a
# digest of another DEF, and on the plan that numpy's baseline dispatch
# (X86_V2) makes, which breaks a tie otherwise on each of the three DEFs.
SPARE_PLAN_BASELINE ?= NPY_DISABLE_CPU_FEATURES=X86_V3
SPARE_PLAN_BAD = $(SPARE_PLAN_CHECK)/bad
check-spare-plan-bad:
	rm -rf $(SPARE_PLAN_BAD) && mkdir -p $(SPARE_PLAN_BAD)/moved $(SPARE_PLAN_BAD)/digest
	cp $(SPARE_PLAN_COMMITTED)/report.txt $(SPARE_PLAN_COMMITTED)/def.sha256 $(SPARE_PLAN_BAD)/moved/
	awk '!done && $$1 == "cell" { $$4 += 480; done = 1 } { print }' $(SPARE_PLAN_COMMITTED)/plan.txt > $(SPARE_PLAN_BAD)/moved/plan.txt
	! cmp -s $(SPARE_PLAN_COMMITTED)/plan.txt $(SPARE_PLAN_BAD)/moved/plan.txt
	! $(SPARE_PLAN_NUMPY) $(SPARE_PLAN_CHECKER) --committed $(SPARE_PLAN_BAD)/moved --out $(SPARE_PLAN_BAD)/moved_run \
	  > $(SPARE_PLAN_BAD)/moved.out 2>&1
	grep -q "^FAIL .*/plan.txt differs from .* in 2 lines$$" $(SPARE_PLAN_BAD)/moved.out
	cp $(SPARE_PLAN_COMMITTED)/plan.txt $(SPARE_PLAN_COMMITTED)/report.txt $(SPARE_PLAN_BAD)/digest/
	awk '{ $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2); print }' $(SPARE_PLAN_COMMITTED)/def.sha256 \
	  > $(SPARE_PLAN_BAD)/digest/def.sha256
	! cmp -s $(SPARE_PLAN_COMMITTED)/def.sha256 $(SPARE_PLAN_BAD)/digest/def.sha256
	! $(SPARE_PLAN_NUMPY) $(SPARE_PLAN_CHECKER) --committed $(SPARE_PLAN_BAD)/digest --out $(SPARE_PLAN_BAD)/digest_run \
	  > $(SPARE_PLAN_BAD)/digest.out 2>&1
	grep -q "^FAIL the plan was made from a DEF with SHA-256" $(SPARE_PLAN_BAD)/digest.out
	! $(SPARE_PLAN_BASELINE) $(SPARE_PLAN_CHECKER) --committed $(SPARE_PLAN_COMMITTED) --out $(SPARE_PLAN_BAD)/baseline_run \
	  > $(SPARE_PLAN_BAD)/baseline.out 2>&1
	cat $(SPARE_PLAN_BAD)/baseline.out
	grep -q "^FAIL .*/plan.txt differs from" $(SPARE_PLAN_BAD)/baseline.out
	@echo "the plan check failed on the moved cell, on the other DEF's digest and on the plan of numpy's baseline dispatch, as it must"

# The script runs again only when release 1.2's database, the plan or the
# script changes in content.
spare-route: spare-plan
	mkdir -p $(SPARE_PNR_RESULTS) $(SPARE_PNR_LOGS)
	sha256sum $(SPARE_PNR_INPUTS) > $(SPARE_PNR_WORK)/inputs.sha256.new
	if ! cmp -s $(SPARE_PNR_WORK)/inputs.sha256.new $(SPARE_PNR_WORK)/inputs.sha256 || ! test -s $(SPARE_PNR_RESULTS)/6_1_fill.odb; then \
	  rm -f $(SPARE_PNR_RESULTS)/6_* $(SPARE_PNR_WORK)/inputs.sha256 && \
	  cp $(ECO_LAYOUT)/pwlc.odb $(SPARE_PNR_RESULTS)/spare_start.odb && \
	  cp $(ECO_LAYOUT)/pwlc.sdc $(SPARE_PNR_RESULTS)/spare_start.sdc && \
	  $(SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_spare.tcl RUN_LOG_NAME_STEM=eco_spare \
	    SPARE_PLAN=$(SPARE_PLAN_DIR)/plan.txt > $(SPARE_PNR_LOGS)/eco_spare.out 2>&1 \
	    || { tail -n 40 $(SPARE_PNR_LOGS)/eco_spare.out; exit 1; }; \
	fi
	mv $(SPARE_PNR_WORK)/inputs.sha256.new $(SPARE_PNR_WORK)/inputs.sha256
	grep "FLW-0971\|FLW-0975\|FLW-0979" $(SPARE_PNR_LOGS)/eco_spare.out

# final report, GDS merge, final DEF and metal fill; the files in
# build/spare/layout change only where their content does
spare-layout: spare-route
	$(SPARE_ORFS) -o $(SPARE_PNR_RESULTS)/6_1_fill.odb -o $(SPARE_PNR_RESULTS)/6_1_fill.sdc do-6_report do-gds \
	  > $(SPARE_PNR_LOGS)/finish.out 2>&1 || { tail -n 40 $(SPARE_PNR_LOGS)/finish.out; exit 1; }
	mkdir -p $(SPARE_LAYOUT)
	cmp -s $(SPARE_PNR_RESULTS)/6_1_fill.sdc $(SPARE_PNR_RESULTS)/6_final.sdc || cp $(SPARE_PNR_RESULTS)/6_1_fill.sdc $(SPARE_PNR_RESULTS)/6_final.sdc
	$(SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_def.tcl FINAL_DEF=$(SPARE_PNR_WORK)/final_def.def RUN_LOG_NAME_STEM=final_def \
	  > $(SPARE_PNR_LOGS)/final_def.out 2>&1 || { tail -n 20 $(SPARE_PNR_LOGS)/final_def.out; exit 1; }
	cmp -s $(SPARE_PNR_WORK)/final_def.def $(SPARE_LAYOUT)/pwlc.def || cp $(SPARE_PNR_WORK)/final_def.def $(SPARE_LAYOUT)/pwlc.def
	for ext in odb v sdc; do cmp -s $(SPARE_PNR_RESULTS)/6_final.$$ext $(SPARE_LAYOUT)/pwlc.$$ext || cp $(SPARE_PNR_RESULTS)/6_final.$$ext $(SPARE_LAYOUT)/pwlc.$$ext; done
	cmp -s $(SPARE_PNR_RESULTS)/spare_removed_cells.txt $(SPARE_LAYOUT)/removed_cells.txt || cp $(SPARE_PNR_RESULTS)/spare_removed_cells.txt $(SPARE_LAYOUT)/removed_cells.txt
	cmp -s $(SPARE_PLAN_DIR)/report.txt $(SPARE_LAYOUT)/plan_report.txt || cp $(SPARE_PLAN_DIR)/report.txt $(SPARE_LAYOUT)/plan_report.txt
	sha256sum $(SPARE_PNR_RESULTS)/6_final.gds flow/metal_fill.py > $(SPARE_PNR_WORK)/fill.sha256.new
	if ! cmp -s $(SPARE_PNR_WORK)/fill.sha256.new $(SPARE_PNR_WORK)/fill.sha256 || ! test -s $(SPARE_LAYOUT)/pwlc.gds; then \
	  $(PYTHON) flow/metal_fill.py $(SPARE_PNR_RESULTS)/6_final.gds $(SPARE_LAYOUT)/pwlc.gds.new --processes $(SPARE_THREADS) \
	    > $(SPARE_PNR_WORK)/metal_fill.log && mv $(SPARE_LAYOUT)/pwlc.gds.new $(SPARE_LAYOUT)/pwlc.gds; \
	fi
	cat $(SPARE_PNR_WORK)/metal_fill.log
	mv $(SPARE_PNR_WORK)/fill.sha256.new $(SPARE_PNR_WORK)/fill.sha256

# pictures: the spares alone on the floorplan, and the whole final layout
.PHONY: spare-pictures
spare-pictures:
	test -s $(SPARE_LAYOUT)/pwlc.def
	mkdir -p runs
	rm -f runs/spare_marked.png runs/spare_final.png
	QT_QPA_PLATFORM=offscreen $(SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture_spares.tcl OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  PICTURE_DEF=$(CURDIR)/$(SPARE_LAYOUT)/pwlc.def PICTURE_FILE=$(CURDIR)/runs/spare_marked.png RUN_LOG_NAME_STEM=picture_spares
	QT_QPA_PLATFORM=offscreen $(SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  PICTURE_DEF=$(CURDIR)/$(SPARE_LAYOUT)/pwlc.def PICTURE_FILE=$(CURDIR)/runs/spare_final.png RUN_LOG_NAME_STEM=picture_final
	test -s runs/spare_marked.png
	test -s runs/spare_final.png
