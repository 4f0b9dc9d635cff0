# low-power respin of the 140 MHz block (release 1.6): design copy,
# synthesis with inferred clock gates and the layout flow in a build folder of
# its own (build/lp)

# A later respin runs these rules in its own folder by giving LP_DIR,
# LP_BASE_DESIGN and LP_PATCHES on the command line (tools/lp2.mk).
LP_DIR := build/lp
LP_DESIGN := $(LP_DIR)/design
LP_SYN_DIR := $(LP_DIR)/syn
LP_SDC := constraints/pwlc_func.sdc
LP_BASE_DESIGN := $(METAL_DESIGN)
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_RTL_FILES = $(sort $(wildcard $(LP_DESIGN)/rtl/*.sv))

# design copy
# The respin starts from release 1.5's copy (release 1.2's and 1.5's patches
# on rtl/ and tb/) and applies its own patches in the order of their names:
# ID, the bench's expected ID, and any power change that the breakdown
# called for. Only changed files are moved in.
.PHONY: lp-design
lp-design: $(LP_DESIGN)/design.json

$(LP_DESIGN)/design.json: $(LP_BASE_DESIGN)/design.json $(LP_PATCHES)
	rm -rf $(LP_DIR)/scratch
	mkdir -p $(LP_DIR)/scratch
	cp -r $(LP_BASE_DESIGN)/rtl $(LP_BASE_DESIGN)/tb $(LP_BASE_DESIGN)/design.json $(LP_DIR)/scratch/
	sed -i 's#"$(LP_BASE_DESIGN)/#"#' $(LP_DIR)/scratch/design.json
	for file in $(LP_PATCHES); do patch -p1 -s -N -d $(LP_DIR)/scratch < $$file || exit 1; done
	! find $(LP_DIR)/scratch -name "*.rej" -o -name "*.orig" | grep .
	sed -i 's#"rtl/#"$(LP_DESIGN)/rtl/#; s#"tb/#"$(LP_DESIGN)/tb/#' $(LP_DIR)/scratch/design.json
	mkdir -p $(LP_DESIGN)
	rsync -rc --delete $(LP_DIR)/scratch/ $(LP_DESIGN)/
	rm -rf $(LP_DIR)/scratch
	touch $@

# synthesis
# The release's script with the respin's settings (tools/synth_lp.tcl):
# inferred clock gates, at most 8 flops behind each, none for synchronizers or
# the fclk domains, and hints for the equivalence check. No register may sit
# behind a new gate in the excluded set, which the register record tells.
.PHONY: lp-synth
lp-synth: $(LP_SYN_DIR)/pwlc.v $(LP_SYN_DIR)/pwlc.sdc

$(LP_SYN_DIR)/pwlc.v: $(LP_DESIGN)/design.json tools/synth.tcl tools/synth_lp.tcl $(LP_SDC)
	mkdir -p $(LP_SYN_DIR)
	$(GATESYN) tools/synth.tcl $(LP_SYN_DIR) $(FRAC_W) $(LP_SDC) tools/synth_lp.tcl $(LP_RTL_FILES) > $(LP_SYN_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(LP_SYN_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042\|SEQ-011\|clock gating:" $(LP_SYN_DIR)/synth.log
	! grep -h "SDC-002\|SEQ-012" $(LP_SYN_DIR)/synth.log
	test -s $(LP_SYN_DIR)/hints/hints.lec
	$(PYTHON) scripts/lp_gating.py --registers $(LP_SYN_DIR)/registers.tsv --except $(LP_SYN_DIR)/gating_except.txt \
	  --netlist $(LP_SYN_DIR)/pwlc.v --out $(LP_SYN_DIR)/gating.txt
	cat $(LP_SYN_DIR)/counts.txt

$(LP_SYN_DIR)/pwlc.sdc: $(LP_SDC) $(LP_SYN_DIR)/pwlc.v
	cp $(LP_SDC) $@

# layout
# The release's rules with the respin's folders, netlist and settings. The
# respin's own hooks sit in flow/lp and its post-route repair, which also
# sizes cells down where setup keeps 0.2 ns, in tools/lp_post_route.tcl.
# The flow takes real paths, so LP_PNR_BUILD is LP_DIR under the real path
# of build/ (PNR_BUILD, tools/pnr.mk).
LP_THREADS ?= 4
LP_PNR_CONFIG ?= flow/config_lp.mk
LP_PNR_BUILD = $(PNR_BUILD)/$(notdir $(LP_DIR))
LP_PNR_WORK = $(LP_PNR_BUILD)/pnr
LP_PNR_VARS = PNR_WORK=$(LP_PNR_WORK) PNR_NETLIST=$(LP_PNR_BUILD)/syn/pwlc.v PNR_SDC=$(LP_PNR_BUILD)/syn/pwlc.sdc \
  PNR_CONFIG=$(LP_PNR_CONFIG) PNR_CONFIG_FILES="flow/config.mk flow/config_lp.mk $(filter-out flow/config_lp.mk,$(LP_PNR_CONFIG)) $(wildcard flow/lp/place_*.tcl) flow/lp/floorplan.tcl" \
  PNR_CTS_EXTRA="$(wildcard flow/lp/cts_*.tcl)" PNR_ROUTE_EXTRA="$(wildcard flow/lp/route_*.tcl)" \
  PNR_POST_ROUTE=tools/lp_post_route.tcl PNR_THREADS=$(LP_THREADS)

.PHONY: lp-place lp-cts lp-route lp-final lp-pnr
lp-place lp-cts lp-route: lp-%: lp-synth
	$(MAKE) --no-print-directory $* $(LP_PNR_VARS)

lp-final: lp-synth
	$(MAKE) --no-print-directory final $(LP_PNR_VARS)

# any layout rule of the release on the respin: make lp-pnr LP_TARGET=picture
lp-pnr:
	$(MAKE) --no-print-directory $(LP_TARGET) $(LP_PNR_VARS)

# spares, finishing and fill
# Release 1.4's spare flow on the routed respin: clusters planned from its
# final DEF, the spare ECO, the flow's final report and GDS merge, the final
# DEF and metal fill. The layout lands in LP_DIR's layout folder
# (build/lp/layout).
# The plan is the committed one of the release's final DEF
# (tools/spare_layout.mk): make lp-spare-plan-commit remakes it, and make
# lp-check-spare-plan and lp-check-spare-plan-bad run the plan check.
LP_LAYOUT := $(LP_DIR)/layout
LP_SPARE_PLAN ?= flow/lp/spare_plan
LP_SPARE_VARS = ECO_LAYOUT=$(LP_DIR)/pnr/final SPARE_LAYOUT=$(LP_LAYOUT) SPARE_PNR_WORK=$(LP_PNR_BUILD)/spare \
  SPARE_PLAN_DIR=$(LP_PNR_BUILD)/spare_plan SPARE_PLAN_COMMITTED=$(LP_SPARE_PLAN) SPARE_THREADS=$(LP_THREADS) \
  PNR_WORK=$(LP_PNR_WORK) PNR_NETLIST=$(LP_PNR_BUILD)/syn/pwlc.v PNR_SDC=$(LP_PNR_BUILD)/syn/pwlc.sdc

.PHONY: lp-layout lp-spare-plan-commit lp-check-spare-plan lp-check-spare-plan-bad
lp-layout: lp-final
	$(MAKE) --no-print-directory spare-layout $(LP_SPARE_VARS)

lp-spare-plan-commit lp-check-spare-plan lp-check-spare-plan-bad: lp-%:
	$(MAKE) --no-print-directory $* $(LP_SPARE_VARS)

# pictures: placement and the final layout, by the release's picture rule
LP_PLACE_PICTURE ?= runs/lp_place.png
LP_FINAL_PICTURE ?= runs/lp_final.png

.PHONY: lp-pictures
lp-pictures:
	test -s $(LP_PNR_WORK)/results/ihp-sg13g2/pwlc/base/3_place.def
	mkdir -p $(LP_DIR)/placed
	cp $(LP_PNR_WORK)/results/ihp-sg13g2/pwlc/base/3_place.def $(LP_DIR)/placed/pwlc.def
	$(MAKE) --no-print-directory lp-pnr LP_TARGET=picture-final PNR_FINAL=$(CURDIR)/$(LP_DIR)/placed PICTURE_FINAL=$(LP_PLACE_PICTURE)
	$(MAKE) --no-print-directory lp-pnr LP_TARGET=picture-final PNR_FINAL=$(CURDIR)/$(LP_LAYOUT) PICTURE_FINAL=$(LP_FINAL_PICTURE)
