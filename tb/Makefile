# bench build and runs for development; sign-off builds the bench its own way
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OUT := $(ROOT)/build/tb
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
design = $(shell cd $(ROOT) && python3 -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")
RTL := $(call design,d['files'])
BENCH := $(call design,d['bench']['files'])
PERIOD := 7.1428
TEST ?= workload
SEED ?= 1

MODELS := tb/models/sg13g2_slgcp_1.v \
  $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: build run runs clean

build: $(OUT)/obj/pwlc_tb

$(OUT)/obj/pwlc_tb: $(addprefix $(ROOT)/,$(RTL) $(BENCH) tb/models/sg13g2_slgcp_1.v)
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module pwlc_tb +define+FUNCTIONAL --build-jobs 4 --Mdir $(OUT)/obj -o pwlc_tb \
	  $(MODELS) $(RTL) $(BENCH) > $(OUT)/build.log 2>&1 || (tail -40 $(OUT)/build.log; exit 1)

# one run
run: build
	cd $(ROOT) && $(OUT)/obj/pwlc_tb +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD)

# every run of design.json, with its time
runs: build
	@cd $(ROOT) && python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]" | \
	while read args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	  start=$$(date +%s.%N); \
	  $(OUT)/obj/pwlc_tb $$args +period_ns=$(PERIOD) > $(OUT)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-34s %6.2f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$$(grep "BENCH" $(OUT)/$$name.log | tail -1)"; \
	done

clean:
	rm -rf $(OUT)
