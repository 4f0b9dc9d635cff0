# four-state reset simulation of the layout netlist with poppy, and utilization of the layout DEF

POPPY ?= poppy
PYTHON ?= python3

NETLIST ?= build/pnr/final/pwlc.v
DEF ?= build/pnr/final/pwlc.def

RESET_DIR := build/reset_sim
RESET_SEEDS ?= 1 2 3 4
RESET_TIMEOUT_S ?= 300
RESET_THREADS ?= 4
# the bench, its register list and table writer; the ECO runs its own copy (tools/eco.mk)
RESET_BENCH_DIR := tb/reset
RESET_REGISTERS = $(RESET_BENCH_DIR)/control_registers.txt
RESET_REGISTER_CHECKS = $(PYTHON) $(RESET_BENCH_DIR)/register_checks.py
RESET_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# file list of the kit's models, the netlist and the bench, with the
# models' specify blocks left out: $(1) folder, $(2) netlist
define reset_files
	printf '%s\n' +define+FUNCTIONAL -nospecify "--timescale 1ns/1ps" +incdir+$(1) \
	  $(RESET_CELL_MODELS)/sg13g2_udp.v $(RESET_CELL_MODELS)/sg13g2_stdcell.v \
	  $(RESET_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(RESET_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(2) $(RESET_BENCH_DIR)/reset_tb.sv > $(1)/files.f
endef

# one run: $(1) folder, $(2) seed, $(3) log
define reset_run
	timeout $(RESET_TIMEOUT_S) $(POPPY) sim -f $(1)/files.f --top reset_tb --seed $(2) \
	  --threads $(RESET_THREADS) --build-threads $(RESET_THREADS) > $(3) 2>&1
endef

.PHONY: reset-sim reset-sim-bad check-utilization check-utilization-bad clean-reset-sim

# Every seed gives the clocks other phases. A seed passes only with exit
# code 0 and the bench's own PASS line, so a crash or a time-out fails.
reset-sim:
	test -s $(NETLIST)
	rm -rf $(RESET_DIR)/good
	mkdir -p $(RESET_DIR)/good
	$(RESET_REGISTER_CHECKS) $(NETLIST) $(RESET_REGISTERS) $(RESET_DIR)/good/register_checks.svh
	$(call reset_files,$(RESET_DIR)/good,$(NETLIST))
	@failed=0; first=1; \
	for seed in $(RESET_SEEDS); do \
	  log=$(RESET_DIR)/good/seed_$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(call reset_run,$(RESET_DIR)/good,$$seed,$$log); status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$first -eq 1 ]; then cat $$log; echo; first=0; fi; \
	  if [ $$status -eq 0 ] && grep -q "^PASS reset check" $$log; then \
	    printf 'seed %s passed in %.1f s\n' $$seed $$seconds; \
	  else \
	    printf 'seed %s FAILED (exit %s) in %.1f s, %s\n' $$seed $$status $$seconds $$log; \
	    grep -v "^ok " $$log | head -40; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Lane 0's write pointer loses its reset in a copy of the netlist, and the
# bench must fail on it, for that register and for dec_valid.
reset-sim-bad:
	test -s $(NETLIST)
	rm -rf $(RESET_DIR)/bad
	mkdir -p $(RESET_DIR)/bad
	$(PYTHON) tests/cases/reset_tied_off.py $(NETLIST) $(RESET_DIR)/bad/pwlc.v
	$(RESET_REGISTER_CHECKS) $(RESET_DIR)/bad/pwlc.v $(RESET_REGISTERS) $(RESET_DIR)/bad/register_checks.svh
	$(call reset_files,$(RESET_DIR)/bad,$(RESET_DIR)/bad/pwlc.v)
	! $(call reset_run,$(RESET_DIR)/bad,1,$(RESET_DIR)/bad/reset_sim.log)
	grep -v "^ok " $(RESET_DIR)/bad/reset_sim.log | head -30
	grep -q "^FAIL reset check" $(RESET_DIR)/bad/reset_sim.log
	grep -q "^FAIL *dec_valid  " $(RESET_DIR)/bad/reset_sim.log
	grep -q "^FAIL .* u_lane0.write_ptr  " $(RESET_DIR)/bad/reset_sim.log
	@echo "the reset simulation failed on the netlist with a reset tied off, as it must"

# utilization
UTIL_DIR := build/util
UTIL_MAX_PCT ?=
UTIL_MIN_PCT ?=
UTIL_LEFS := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
UTIL_LIMITS := $(if $(UTIL_MAX_PCT),--max-pct $(UTIL_MAX_PCT)) $(if $(UTIL_MIN_PCT),--min-pct $(UTIL_MIN_PCT))

check-utilization:
	test -s $(DEF)
	mkdir -p $(UTIL_DIR)
	$(PYTHON) scripts/check_utilization.py --def $(DEF) $(UTIL_LEFS) $(UTIL_LIMITS) > $(UTIL_DIR)/utilization.txt \
	  || { cat $(UTIL_DIR)/utilization.txt; exit 1; }
	cat $(UTIL_DIR)/utilization.txt

# The planted DEF has a cell of unknown master and a macro piled onto a
# small core. Two copies made here drop a component's master and the macro.
check-utilization-bad:
	mkdir -p $(UTIL_DIR)
	! $(PYTHON) scripts/check_utilization.py --def tests/cases/bad_utilization.def $(UTIL_LEFS) --max-pct 60 \
	  > $(UTIL_DIR)/bad.txt
	cat $(UTIL_DIR)/bad.txt
	grep -q "^FAIL master sg13g2_nand5_1 is in no LEF" $(UTIL_DIR)/bad.txt
	grep -q "^FAIL utilization .* is above the limit of 60%" $(UTIL_DIR)/bad.txt
	sed 's/ sg13g2_nand5_1 / /' tests/cases/bad_utilization.def > $(UTIL_DIR)/unparsed.def
	! $(PYTHON) scripts/check_utilization.py --def $(UTIL_DIR)/unparsed.def $(UTIL_LEFS) > $(UTIL_DIR)/unparsed.txt
	cat $(UTIL_DIR)/unparsed.txt
	grep -q "^FAIL unparsed component" $(UTIL_DIR)/unparsed.txt
	sed -e '/u_macro/d' -e '/sg13g2_nand5_1/d' -e 's/^COMPONENTS 3 ;/COMPONENTS 1 ;/' tests/cases/bad_utilization.def \
	  > $(UTIL_DIR)/no_macro.def
	! $(PYTHON) scripts/check_utilization.py --def $(UTIL_DIR)/no_macro.def $(UTIL_LEFS) > $(UTIL_DIR)/no_macro.txt
	cat $(UTIL_DIR)/no_macro.txt
	grep -q "^FAIL no macro area" $(UTIL_DIR)/no_macro.txt
	@echo "check_utilization.py failed on the bad DEFs, as it must"

clean-reset-sim:
	rm -rf $(RESET_DIR) $(UTIL_DIR)

CLEAN_TARGETS += clean-reset-sim
