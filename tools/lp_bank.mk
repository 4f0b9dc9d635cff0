# lockstep unit test of the bank with poppy: release 1.5's pwlc_bank against the low-power respin's

POPPY ?= poppy

LP_BANK_DIR = $(LP_DIR)/bank_lockstep
LP_BANK_SEEDS ?= 1 2 3 4 5 6 7 8
LP_BANK_CYCLES ?= 1000000
LP_BANK_BAD_CYCLES ?= 100000
LP_BANK_TIMEOUT_S ?= 120
LP_BANK_BENCH := tests/unit/pwlc_bank_lockstep_tb.sv

# The bench holds the respin to its own release's rule for skipped port A
# reads and port B writes. tools/lp2.mk gives release 1.7's rule and faults.
LP_BANK_RELEASE ?= 1.6
LP_BANK_FAULTS ?= $(sort $(wildcard tests/cases/lp_bank_*.patch))
LP_BANK_RULE_FAULTS ?=
LP_BANK_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LP_BANK_RENAME := -e 's/\<pwlc_bank\>/pwlc_bank_ref/g' -e 's/\<sram_2p_256x32\>/sram_2p_256x32_ref/g'

# sources of a run in folder $(1)
# Both releases name their modules alike, so release 1.5's copies get
# theirs renamed. The respin's copies are plain, and a bad run patches them.
define lp_bank_sources
	rm -rf $(1)
	mkdir -p $(1)
	for file in pwlc_bank sram_2p_256x32; do \
	  { echo "// release 1.5's copy in $(METAL_DESIGN)/rtl, modules renamed by tools/lp_bank.mk"; \
	    sed $(LP_BANK_RENAME) $(METAL_DESIGN)/rtl/$$file.sv; } > $(1)/$${file}_ref.sv || exit 1; \
	  grep -q "^module $${file}_ref " $(1)/$${file}_ref.sv || exit 1; \
	done
	! grep -w "pwlc_bank\|sram_2p_256x32" $(1)/pwlc_bank_ref.sv $(1)/sram_2p_256x32_ref.sv
	cp $(LP_DESIGN)/rtl/pwlc_bank.sv $(LP_DESIGN)/rtl/sram_2p_256x32.sv $(1)/
	printf '%s\n' "// written by tools/lp_bank.mk" +define+FUNCTIONAL -nospecify "--timescale 1ns/1ps" \
	  $(LP_BANK_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(LP_BANK_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(1)/pwlc_bank_ref.sv $(1)/sram_2p_256x32_ref.sv $(1)/pwlc_bank.sv $(1)/sram_2p_256x32.sv \
	  $(LP_BANK_BENCH) > $(1)/files.f
endef

# one run: $(1) folder, $(2) seed, $(3) cycles
define lp_bank_run
	timeout $(LP_BANK_TIMEOUT_S) $(POPPY) sim -f $(1)/files.f --top pwlc_bank_lockstep_tb --seed $(2) \
	  --threads 1 --build-threads 1 +cycles=$(3) +bank_release=$(LP_BANK_RELEASE) > $(1)/seed_$(2).log 2>&1
endef

.PHONY: lp-bank-lockstep lp-bank-lockstep-bad clean-lp-bank

# A seed passes only with exit code 0 and the bench's PASS line, so a crash
# or a time-out fails.
lp-bank-lockstep: metal-design lp-design
	$(call lp_bank_sources,$(LP_BANK_DIR)/good)
	@failed=0; first=1; begin=$$(date +%s.%N); \
	for seed in $(LP_BANK_SEEDS); do \
	  log=$(LP_BANK_DIR)/good/seed_$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(call lp_bank_run,$(LP_BANK_DIR)/good,$$seed,$(LP_BANK_CYCLES)); status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$first -eq 1 ]; then cat $$log; echo; first=0; fi; \
	  if [ $$status -eq 0 ] && grep -q "^PASS lp bank lockstep" $$log; then \
	    printf 'seed %s passed in %.1f s\n' $$seed $$seconds; \
	  else \
	    printf 'seed %s FAILED (exit %s) in %.1f s, %s\n' $$seed $$status $$seconds $$log; \
	    head -60 $$log; \
	    failed=1; \
	  fi; \
	done; \
	printf '%s seeds of %s cycles in %.1f s\n' $(words $(LP_BANK_SEEDS)) $(LP_BANK_CYCLES) \
	  $$(echo "$$(date +%s.%N) - $$begin" | bc); \
	test $$failed -eq 0

# Each planted fault in tests/cases goes into a copy of the respin's bank,
# and the bench must fail on it with an output mismatch. A fault named in
# LP_BANK_RULE_FAULTS only costs power: the outputs stay equal, and the
# bench must fail on the release's rule instead.
LP_BANK_FAULT_NAMES = $(patsubst tests/cases/%.patch,%,$(LP_BANK_FAULTS))

define lp_bank_output_failed
	grep -q "^MISMATCH cycle [0-9]* (after edge [0-9]*) [a-z_0-9]*: release 1.5 .*, respin " $(1)
	grep -q "^FAIL lp bank lockstep: [0-9]* mismatches" $(1)
endef

define lp_bank_rule_failed
	grep -q "^RULE edge [0-9]* \(even\|odd\) macro port [AB]: the respin .* where release $(LP_BANK_RELEASE)'s rule " $(1)
	grep -q "^FAIL lp bank lockstep: [0-9]* port A and [0-9]* port B edges off release $(LP_BANK_RELEASE)'s rule" $(1)
	! grep -q "^MISMATCH" $(1)
endef

lp-bank-lockstep-bad: $(addprefix lp-bank-fault-,$(LP_BANK_FAULT_NAMES))
	test -n "$(LP_BANK_FAULTS)"
	test -z "$(filter-out $(LP_BANK_FAULT_NAMES),$(LP_BANK_RULE_FAULTS))"
	@echo "the lockstep failed on each of the $(words $(LP_BANK_FAULTS)) planted faults, as it must"

lp-bank-fault-%: tests/cases/%.patch metal-design lp-design
	$(call lp_bank_sources,$(LP_BANK_DIR)/$*)
	patch -s $(LP_BANK_DIR)/$*/pwlc_bank.sv < $<
	! $(call lp_bank_run,$(LP_BANK_DIR)/$*,1,$(LP_BANK_BAD_CYCLES))
	head -12 $(LP_BANK_DIR)/$*/seed_1.log
	$(call $(if $(filter $*,$(LP_BANK_RULE_FAULTS)),lp_bank_rule_failed,lp_bank_output_failed),$(LP_BANK_DIR)/$*/seed_1.log)
	! grep -q "^PASS" $(LP_BANK_DIR)/$*/seed_1.log
	@echo "the lockstep failed on the planted fault $*, as it must"

clean-lp-bank:
	rm -rf $(LP_BANK_DIR)

CLEAN_TARGETS += clean-lp-bank
