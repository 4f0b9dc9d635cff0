# synthesis, cell counts and equivalence

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3

SYN_DIR := build/syn
SYN_SDC := constraints/pwlc_func.sdc
RTL_FILES := $(sort $(wildcard rtl/*.sv))
FRAC_W ?= $(shell sed -n 's/.*parameter int FRAC_W *= *\([0-9]*\).*/\1/p' rtl/pwlc.sv)

STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
.PHONY: synth synth-sweep
synth: $(SYN_DIR)/pwlc.v $(SYN_DIR)/pwlc.sdc

$(SYN_DIR)/pwlc.v: tools/synth.tcl $(RTL_FILES) $(SYN_SDC)
	mkdir -p $(SYN_DIR)
	$(GATESYN) tools/synth.tcl $(SYN_DIR) $(FRAC_W) $(SYN_SDC) $(RTL_FILES) > $(SYN_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYN_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(SYN_DIR)/synth.log
	! grep -h "SDC-002" $(SYN_DIR)/synth.log
	cat $(SYN_DIR)/counts.txt

$(SYN_DIR)/pwlc.sdc: $(SYN_SDC) $(SYN_DIR)/pwlc.v
	cp $(SYN_SDC) $@

# cell counts over the allowed FRAC_W range
SWEEP_FRAC_W ?= 5 6 7 8

synth-sweep: $(foreach width,$(SWEEP_FRAC_W),$(SYN_DIR)/frac_w_$(width)/counts.txt)
	@printf "%-8s %8s %8s %8s %12s %10s\n" frac_w cells logic flops area_um2 slack_ns
	@for width in $(SWEEP_FRAC_W); do \
	  awk -v width=$$width '{ value[$$1] = $$2 } END { \
	    printf "%-8s %8s %8s %8s %12s %10s\n", width, value["cells"], value["logic"], value["flops"], value["area_um2"], value["setup_slack_ns"] }' \
	    $(SYN_DIR)/frac_w_$$width/counts.txt; \
	done

$(SYN_DIR)/frac_w_%/counts.txt: tools/synth.tcl $(RTL_FILES) $(SYN_SDC)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $(@D) $* $(SYN_SDC) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	! grep -h "SDC-002" $(@D)/synth.log

# equivalence
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so each job runs in the real build
# folder with its inputs one level down.
EQ_DIR = $(realpath build)/syn
EQ_CLOCKS := core_clk, fclk0, fclk1, fclk2, fclk3, ring_clk
EQ_BUDGET_S ?= 1800
PLACED_NETLIST ?= $(realpath build)/pnr/results/ihp-sg13g2/pwlc/base/3_place.v

# job file for a netlist against its reference: $(1) folder
define eqcheck_job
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
	  "clock: [$(EQ_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
endef

.PHONY: eqcheck-synth eqcheck-place
eqcheck-synth: $(SYN_DIR)/pwlc.v
	rm -rf $(EQ_DIR)/eq_synth
	mkdir -p $(EQ_DIR)/eq_synth/in
	$(GATESYN) ref --top pwlc -G FRAC_W=$(FRAC_W) --ignore-assertions --lib $(STDCELL_LIB) --lib $(SRAM_LIB) \
	  --findings $(EQ_DIR)/eq_synth/in/ref.findings -o $(EQ_DIR)/eq_synth/in/ref.v $(RTL_FILES)
	cp $(SYN_DIR)/pwlc.v $(EQ_DIR)/eq_synth/in/pwlc.v
	cp -r $(SYN_DIR)/stages $(EQ_DIR)/eq_synth/in/stages
	$(call eqcheck_job,$(EQ_DIR)/eq_synth)
	cd $(EQ_DIR)/eq_synth && $(EQCHECK) --config job.yaml

# The placed netlist has scan flops and stitched chains. scan_en is held low, and scan_out is taken off both designs
# because only the layout drives it.
eqcheck-place: $(PLACED_NETLIST) $(SYN_DIR)/pwlc.v
	rm -rf $(EQ_DIR)/eq_place
	mkdir -p $(EQ_DIR)/eq_place/in
	$(GATESYN) ref --top pwlc -G FRAC_W=$(FRAC_W) --ignore-assertions --lib $(STDCELL_LIB) --lib $(SRAM_LIB) \
	  --remove-port scan_out --findings $(EQ_DIR)/eq_place/in/ref.findings -o $(EQ_DIR)/eq_place/in/ref.v $(RTL_FILES)
	$(PYTHON) tools/drop_ports.py --top pwlc --port scan_out $(PLACED_NETLIST) $(EQ_DIR)/eq_place/in/pwlc.v
	cp -r $(SYN_DIR)/stages $(EQ_DIR)/eq_place/in/stages
	$(call eqcheck_job,$(EQ_DIR)/eq_place)
	cd $(EQ_DIR)/eq_place && $(EQCHECK) --config job.yaml

.PHONY: equiv-ci
# CI proves the netlist of its last layout stage, global placement
equiv-ci:
	$(MAKE) --no-print-directory eqcheck-place PLACED_NETLIST=$(PNR_RESULTS)/3_3_place_gp.v

.PHONY: clean-syn
clean-syn:
	rm -rf $(SYN_DIR)/*

CLEAN_TARGETS += clean-syn

# the installed tools that the build and CI call
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(EQCHECK) signoff verilator poppy openroad /usr/local/bin/laypnr; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -d $(FLOW_HOME)/platforms/ihp-sg13g2 || { echo "missing flow platform ihp-sg13g2"; exit 1; }
	@test -d $(PDK_ROOT)/ihp-sg13g2 || { echo "missing kit ihp-sg13g2"; exit 1; }
	@echo "tools present"
