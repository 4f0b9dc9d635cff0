# scan rules check and scan shift simulation of the layout netlist with poppy

POPPY ?= poppy
PYTHON ?= python3

NETLIST ?= build/pnr/final/pwlc.v

SCAN_DIR := build/scan
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_TIMEOUT_S ?= 300
SCAN_LIBS := --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The ECO runs its own copy of the bench and passes extra rule options
# (tools/eco.mk).
SCAN_BENCH := tb/scan/scan_tb.sv
SCAN_RULES :=
# name pattern of spare flops, which are counted apart and must be on no
# chain; empty for a layout without spares (tools/spare_checks.mk)
SCAN_SPARE_FLOPS :=

# flop pins the bench watches: the CTRL dp_reset bit, the core's datapath
# reset state and the reset inputs of the lane reset synchronizers
SCAN_PROBES := --probe dp_reset=u_ring.ctrl_dp_reset --probe resetting=u_reset.resetting \
  $(foreach lane,0 1 2 3,--probe lane$(lane)_reset=u_reset.g_lane[$(lane)].u_lane_reset.stage1:RESET_B)

# rules check, which also writes the bench's chains.svh; exit 1 is a
# broken rule, exit 2 an input it could not read
# $(1) folder, $(2) netlist
define scan_check
	$(PYTHON) scripts/check_scan.py $(2) $(SCAN_LIBS) $(SCAN_RULES)$(if $(SCAN_SPARE_FLOPS), --spare-flops '$(SCAN_SPARE_FLOPS)')$(if $(SCAN_USED_SPARES), --used-spares $(SCAN_USED_SPARES)) \
	  --include $(1)/chains.svh $(SCAN_PROBES) > $(1)/check.txt
endef

# The netlist starts from X with the kit's cell models, and -nospecify ties
# the models' delayed inputs straight to their pins.
# $(1) folder, $(2) netlist
define scan_files
	printf '%s\n' +define+FUNCTIONAL -nospecify "--timescale 1ns/1ps" +incdir+$(1) \
	  $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(2) $(SCAN_BENCH) > $(1)/files.f
endef

# $(1) folder, $(2) log, $(3) plusargs
define scan_run
	start=$$(date +%s.%N); \
	timeout $(SCAN_TIMEOUT_S) $(POPPY) sim -f $(1)/files.f --top scan_tb --seed $(SCAN_SEED) \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) $(3) > $(2) 2>&1; status=$$?; \
	printf 'simulation exit %s after %.1f s\n' $$status $$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep "^SCAN\|ERROR" $(2); \
	test $$status -eq 0 && grep -q "^SCAN PASS" $(2)
endef

.PHONY: check-scan check-scan-bad scan-sim scan-sim-bad clean-scan

check-scan:
	test -s $(NETLIST)
	rm -rf $(SCAN_DIR)/rules
	mkdir -p $(SCAN_DIR)/rules
	$(call scan_check,$(SCAN_DIR)/rules,$(NETLIST)) || { cat $(SCAN_DIR)/rules/check.txt; exit 1; }
	cat $(SCAN_DIR)/rules/check.txt

# The check must fail on a copy of the netlist with one link cut, on a line
# it cannot read and on a netlist without scan_out.
check-scan-bad:
	test -s $(NETLIST)
	rm -rf $(SCAN_DIR)/cut
	mkdir -p $(SCAN_DIR)/cut
	$(PYTHON) tests/cases/cut_scan_link.py $(NETLIST) $(SCAN_DIR)/cut/pwlc.v
	! $(call scan_check,$(SCAN_DIR)/cut,$(SCAN_DIR)/cut/pwlc.v)
	cat $(SCAN_DIR)/cut/check.txt
	grep -q "^BROKEN chains: " $(SCAN_DIR)/cut/check.txt
	grep -q "^  chain [0-9]* stops after [0-9]* flops at " $(SCAN_DIR)/cut/check.txt
	grep -q "^BROKEN flops: " $(SCAN_DIR)/cut/check.txt
	grep -q "^scan rules: .* [1-9][0-9]* broken" $(SCAN_DIR)/cut/check.txt
	sed '0,/^ wire _/{/^ wire _/s/;$$/ ?;/}' $(NETLIST) > $(SCAN_DIR)/cut/unreadable.v
	$(PYTHON) scripts/check_scan.py $(SCAN_DIR)/cut/unreadable.v $(SCAN_LIBS) > $(SCAN_DIR)/cut/unreadable.txt; \
	  test $$? -eq 2
	cat $(SCAN_DIR)/cut/unreadable.txt
	grep -q "^ERROR .*cannot read '?;" $(SCAN_DIR)/cut/unreadable.txt
	sed '/^ *output \[12:0\] scan_out;/d' $(NETLIST) > $(SCAN_DIR)/cut/no_scan_out.v
	$(PYTHON) scripts/check_scan.py $(SCAN_DIR)/cut/no_scan_out.v $(SCAN_LIBS) > $(SCAN_DIR)/cut/no_scan_out.txt; \
	  test $$? -eq 2
	cat $(SCAN_DIR)/cut/no_scan_out.txt
	grep -q "^ERROR ports missing .* scan_out\[0\]" $(SCAN_DIR)/cut/no_scan_out.txt
	@echo "check_scan.py failed on the cut chain, the unreadable line and the missing port, as it must"
	$(if $(SCAN_SPARE_FLOPS),$(scan_spare_bad))

# With spare flops named, the check must also fail on a spare flop put on a
# chain, on a flop of the function taken off its chain with the chain left
# whole, each for that fault alone among the flop rules, and on a spare flop
# that a fix has clocked but joined to no chain.
SCAN_SPARE_BAD = $(SCAN_DIR)/cut/spares
# The flop taken off its chain, by register name and by instance name. A
# layout whose tie cells carry that register's name takes another flop.
SCAN_SPARE_BAD_FLOP ?= u_align.flush_count[1]
SCAN_SPARE_BAD_CELL ?= u_align.flush_count[1]$$_DFFE_PP_
define scan_spare_bad
	mkdir -p $(SCAN_SPARE_BAD)/on_chain $(SCAN_SPARE_BAD)/off_chain
	$(PYTHON) tests/cases/spare_scan_fault.py $(NETLIST) $(SCAN_SPARE_BAD)/on_chain/pwlc.v --fault spare-on-chain \
	  --flop '$(SCAN_SPARE_BAD_FLOP)'
	$(call scan_check,$(SCAN_SPARE_BAD)/on_chain,$(SCAN_SPARE_BAD)/on_chain/pwlc.v); test $$? -eq 1
	cat $(SCAN_SPARE_BAD)/on_chain/check.txt
	grep -q "^BROKEN spare flops: 1 fault" $(SCAN_SPARE_BAD)/on_chain/check.txt
	grep -q "^  spare flop spare_00_flop0 is on chain [0-9]*$$" $(SCAN_SPARE_BAD)/on_chain/check.txt
	grep -q "^HOLD   flops: " $(SCAN_SPARE_BAD)/on_chain/check.txt
	$(PYTHON) tests/cases/spare_scan_fault.py $(NETLIST) $(SCAN_SPARE_BAD)/off_chain/pwlc.v --fault flop-off-chain \
	  --flop '$(SCAN_SPARE_BAD_FLOP)'
	$(call scan_check,$(SCAN_SPARE_BAD)/off_chain,$(SCAN_SPARE_BAD)/off_chain/pwlc.v); test $$? -eq 1
	cat $(SCAN_SPARE_BAD)/off_chain/check.txt
	grep -q "^HOLD   chains: " $(SCAN_SPARE_BAD)/off_chain/check.txt
	grep -q "^BROKEN flops: 1 fault" $(SCAN_SPARE_BAD)/off_chain/check.txt
	grep -qxF '  $(SCAN_SPARE_BAD_CELL) is on no chain' $(SCAN_SPARE_BAD)/off_chain/check.txt
	grep -q "^HOLD   spare flops: " $(SCAN_SPARE_BAD)/off_chain/check.txt
	mkdir -p $(SCAN_SPARE_BAD)/clocked
	$(PYTHON) tests/cases/spare_scan_fault.py $(NETLIST) $(SCAN_SPARE_BAD)/clocked/pwlc.v --fault spare-clocked \
	  --flop '$(SCAN_SPARE_BAD_FLOP)'
	$(call scan_check,$(SCAN_SPARE_BAD)/clocked,$(SCAN_SPARE_BAD)/clocked/pwlc.v); test $$? -eq 1
	cat $(SCAN_SPARE_BAD)/clocked/check.txt
	grep -q "^BROKEN flops: 1 fault" $(SCAN_SPARE_BAD)/clocked/check.txt
	grep -q "^  spare_00_flop0 is on no chain$$" $(SCAN_SPARE_BAD)/clocked/check.txt
	@echo "check_scan.py failed on the spare flop on a chain, on the flop taken off its chain and on the clocked spare flop on no chain, as it must"
endef

# Chain lengths come from the rules check. A broken rule does not stop the
# shift, but a netlist it cannot read does.
scan-sim:
	test -s $(NETLIST)
	rm -rf $(SCAN_DIR)/sim
	mkdir -p $(SCAN_DIR)/sim
	$(call scan_check,$(SCAN_DIR)/sim,$(NETLIST)); test $$? -le 1 || { cat $(SCAN_DIR)/sim/check.txt; exit 1; }
	test -s $(SCAN_DIR)/sim/chains.svh
	$(call scan_files,$(SCAN_DIR)/sim,$(NETLIST))
	@$(call scan_run,$(SCAN_DIR)/sim,$(SCAN_DIR)/sim/scan_sim.log,)

# The shift must fail on the cut chain, with scan_mode low, on a copy of
# the netlist whose lane reset synchronizers are not held in scan mode
# (review item R7), and on chain descriptions that put the datapath reset
# bit on a core chain or past the end of the shift.
scan-sim-bad:
	test -s $(NETLIST)
	rm -rf $(SCAN_DIR)/sim_bad
	mkdir -p $(SCAN_DIR)/sim_bad/cut $(SCAN_DIR)/sim_bad/scan_mode_low $(SCAN_DIR)/sim_bad/unblocked \
	  $(SCAN_DIR)/sim_bad/off_ring $(SCAN_DIR)/sim_bad/past_end
	$(PYTHON) tests/cases/cut_scan_link.py $(NETLIST) $(SCAN_DIR)/sim_bad/cut/pwlc.v
	$(call scan_check,$(SCAN_DIR)/sim_bad/cut,$(SCAN_DIR)/sim_bad/cut/pwlc.v); test $$? -eq 1
	$(call scan_files,$(SCAN_DIR)/sim_bad/cut,$(SCAN_DIR)/sim_bad/cut/pwlc.v)
	@! { $(call scan_run,$(SCAN_DIR)/sim_bad/cut,$(SCAN_DIR)/sim_bad/cut/scan_sim.log,); }
	grep -q "^SCAN chain [0-9]* length [0-9]* FAIL" $(SCAN_DIR)/sim_bad/cut/scan_sim.log
	$(call scan_check,$(SCAN_DIR)/sim_bad/scan_mode_low,$(NETLIST)); test $$? -le 1
	$(call scan_files,$(SCAN_DIR)/sim_bad/scan_mode_low,$(NETLIST))
	@! { $(call scan_run,$(SCAN_DIR)/sim_bad/scan_mode_low,$(SCAN_DIR)/sim_bad/scan_mode_low/scan_sim.log,+scan_mode=0); }
	grep -q "^SCAN chain 0 length [0-9]* FAIL" $(SCAN_DIR)/sim_bad/scan_mode_low/scan_sim.log
	$(PYTHON) tests/cases/unblock_lane_reset.py $(NETLIST) $(SCAN_DIR)/sim_bad/unblocked/pwlc.v $(SCAN_LIBS)
	$(call scan_check,$(SCAN_DIR)/sim_bad/unblocked,$(SCAN_DIR)/sim_bad/unblocked/pwlc.v); test $$? -le 1
	$(call scan_files,$(SCAN_DIR)/sim_bad/unblocked,$(SCAN_DIR)/sim_bad/unblocked/pwlc.v)
	@! { $(call scan_run,$(SCAN_DIR)/sim_bad/unblocked,$(SCAN_DIR)/sim_bad/unblocked/scan_sim.log,); }
	grep -q "^SCAN chain [0-3] length [0-9]* FAIL" $(SCAN_DIR)/sim_bad/unblocked/scan_sim.log
	grep -q "^SCAN FAIL: the datapath reset reached the lane reset synchronizers" $(SCAN_DIR)/sim_bad/unblocked/scan_sim.log
	$(call scan_check,$(SCAN_DIR)/sim_bad/off_ring,$(NETLIST)); test $$? -le 1
	cp $(SCAN_DIR)/sim_bad/off_ring/chains.svh $(SCAN_DIR)/sim_bad/past_end/chains.svh
	sed -i 's/^localparam int PROBE_DP_RESET_CHAIN = .*/localparam int PROBE_DP_RESET_CHAIN = 5;/' $(SCAN_DIR)/sim_bad/off_ring/chains.svh
	grep -qx "localparam int PROBE_DP_RESET_CHAIN = 5;" $(SCAN_DIR)/sim_bad/off_ring/chains.svh
	$(call scan_files,$(SCAN_DIR)/sim_bad/off_ring,$(NETLIST))
	@! { $(call scan_run,$(SCAN_DIR)/sim_bad/off_ring,$(SCAN_DIR)/sim_bad/off_ring/scan_sim.log,); }
	grep -q "SCAN FAIL: u_ring.ctrl_dp_reset[^ ]*.Q is on chain 5, not on the ring chain 4" $(SCAN_DIR)/sim_bad/off_ring/scan_sim.log
	sed -i 's/^localparam int PROBE_DP_RESET_POSITION = .*/localparam int PROBE_DP_RESET_POSITION = 1000000;/' \
	  $(SCAN_DIR)/sim_bad/past_end/chains.svh
	grep -qx "localparam int PROBE_DP_RESET_POSITION = 1000000;" $(SCAN_DIR)/sim_bad/past_end/chains.svh
	$(call scan_files,$(SCAN_DIR)/sim_bad/past_end,$(NETLIST))
	@! { $(call scan_run,$(SCAN_DIR)/sim_bad/past_end,$(SCAN_DIR)/sim_bad/past_end/scan_sim.log,); }
	grep -q "^SCAN FAIL: the datapath reset bit toggled too rarely" $(SCAN_DIR)/sim_bad/past_end/scan_sim.log
	@echo "the scan shift failed on the cut chain, with scan_mode low, with the lane resets unblocked, and with the"\
	  "datapath reset bit placed off the ring chain and past the end of the shift, as it must"

clean-scan:
	rm -rf $(SCAN_DIR)

CLEAN_TARGETS += clean-scan
