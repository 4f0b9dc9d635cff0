# second low-power respin (release 1.7): release 1.6's rules run again in build/lp2

LP2_DIR := build/lp2
LP2_SIGNOFF_CONFIG := signoff/pwlc_lp2.toml

# The copy starts from release 1.6's and takes lp2/*.patch in the order of
# their names, then the window patch on the bench, since the release's own
# configuration counts power over the streaming window.
LP2_PATCHES := $(sort $(wildcard lp2/*.patch)) operating/stream_window.patch

# The lp rules read these on the command line, and every make below them
# gets them too. The layout's core_clk tree scales apart from corner to
# corner, so its hand-off constraints take corrected references
# (tools/handoff.mk).
LP2_VARS = LP_DIR=$(LP2_DIR) LP_BASE_DESIGN=$(LP_DESIGN) LP_PATCHES="$(LP2_PATCHES)" LP_PNR_CONFIG=flow/config_lp2.mk \
  LP_COMMITTED=handoff/lp2 LP_RESULTS=runs/lp2 LP_SIGNOFF_CONFIG=$(LP2_SIGNOFF_CONFIG) LP_HANDOFF_REFERENCE=corrected \
  LP_PLACE_PICTURE=runs/lp2_place.png LP_FINAL_PICTURE=runs/lp2_final.png LP_SPARE_PLAN=flow/lp2/spare_plan

# stages
LP2_STAGES := synth place cts route final layout pnr pictures handoff handoff-commit own-checks results-commit cell-counts \
  gating-slack gating-slack-bad clock-tree compare-lef compare-lef-bad ci-flow early-signoff \
  spare-plan-commit check-spare-plan check-spare-plan-bad

.PHONY: lp2-design $(addprefix lp2-,$(LP2_STAGES)) eqcheck-lp2 bench-signoff-lp2
lp2-design: lp-design
	$(MAKE) --no-print-directory lp-design $(LP2_VARS)
	test "$$(grep -c 'FIGURE stream_\(from\|to\)_ns' $(LP2_DIR)/design/tb/pwlc_tb_tests.sv)" -eq 2

$(addprefix lp2-,$(LP2_STAGES)): lp2-%:
	$(MAKE) --no-print-directory lp-$* $(LP2_VARS)

# bank lockstep
# The bench holds release 1.7's bank to that release's rule for skipped
# port A reads and port B writes, on its own planted faults. Two of them
# only cost power, so the bench must fail on the rule there.
LP2_BANK_VARS = LP_BANK_RELEASE=1.7 LP_BANK_FAULTS="$(sort $(wildcard tests/cases/lp2_bank_*.patch))" \
  LP_BANK_RULE_FAULTS="lp2_bank_row31_even_read_kept lp2_bank_write_back_kept"

.PHONY: lp2-bank-lockstep lp2-bank-lockstep-bad
lp2-bank-lockstep lp2-bank-lockstep-bad: lp2-%:
	$(MAKE) --no-print-directory lp-$* $(LP2_VARS) $(LP2_BANK_VARS)

eqcheck-lp2 bench-signoff-lp2: %-lp2:
	$(MAKE) --no-print-directory $*-lp $(LP2_VARS)

# The make below has no rule for release 1.6's copy and only reads it, so
# every stage that may remake the design copy brings that one up to date
# first.
$(addprefix lp2-,synth place cts route final layout ci-flow bank-lockstep bank-lockstep-bad) bench-signoff-lp2: lp-design

# sign-off
# The partial runs take the bench and placement with power, ir and goals,
# as the runs in operation do (OP_ONLY, tools/operating.mk).
.PHONY: lp2-signoff lp2-signoff-peak lp2-signoff-whole
lp2-signoff:
	signoff run $(LP2_SIGNOFF_CONFIG) --out build/signoff/pwlc_lp2

lp2-signoff-peak lp2-signoff-whole: lp2-signoff-%:
	signoff run signoff/pwlc_lp2_$*.toml --only $(OP_ONLY) --out build/signoff/pwlc_lp2_$*

# peak and whole-run configurations
# Both are written from signoff/pwlc_lp2.toml by scripts/op_config.py and
# committed. The check must fail on a copy of the whole-run configuration
# that includes the tone's limits.
LP2_CONFIG_POINTS := peak whole
LP2_CONFIG_peak = --run "$(OP_RUN_peak)" --what "$(OP_WHAT_peak)"
LP2_CONFIG_whole = --whole
LP2_CONFIG_ARGS = --release $(LP2_SIGNOFF_CONFIG) --limits signoff/pwlc_lp2_$(1).limits.toml \
  --design $(LP2_DIR)/design/design.json --replace-power $(LP2_CONFIG_$(1)) --target lp2-configs

.PHONY: lp2-configs lp2-configs-check lp2-configs-check-bad
lp2-configs:
	$(foreach point,$(LP2_CONFIG_POINTS),\
	  $(PYTHON) scripts/op_config.py $(call LP2_CONFIG_ARGS,$(point)) --out signoff/pwlc_lp2_$(point).toml &&) true

lp2-configs-check:
	$(foreach point,$(LP2_CONFIG_POINTS),\
	  $(PYTHON) scripts/op_config.py $(call LP2_CONFIG_ARGS,$(point)) --out signoff/pwlc_lp2_$(point).toml --check &&) true

lp2-configs-check-bad:
	mkdir -p $(LP2_DIR)/bad
	sed 's#^include = .*#include = "signoff/pwlc_lp2.limits.toml"#' signoff/pwlc_lp2_whole.toml > $(LP2_DIR)/bad/pwlc_lp2_whole.toml
	! cmp -s signoff/pwlc_lp2_whole.toml $(LP2_DIR)/bad/pwlc_lp2_whole.toml
	! $(PYTHON) scripts/op_config.py $(call LP2_CONFIG_ARGS,whole) --out $(LP2_DIR)/bad/pwlc_lp2_whole.toml --check \
	  > $(LP2_DIR)/bad/check.out
	cat $(LP2_DIR)/bad/check.out
	grep -q "^FAIL .* differs from what scripts/op_config.py writes from $(LP2_SIGNOFF_CONFIG)$$" $(LP2_DIR)/bad/check.out
	@echo "the configuration check failed on the whole-run configuration with the tone's limits, as it must"

# breakdowns of the three power runs by group and unit (tools/power.mk) and
# their record in runs/lp2
LP2_POWER_RUNS := tone peak whole
LP2_RUN_tone ?= pwlc_lp2
LP2_RUN_peak ?= pwlc_lp2_peak
LP2_RUN_whole ?= pwlc_lp2_whole

.PHONY: lp2-breakdown lp2-breakdown-commit $(addprefix lp2-breakdown-,$(LP2_POWER_RUNS))
lp2-breakdown: $(addprefix lp2-breakdown-,$(LP2_POWER_RUNS))

$(addprefix lp2-breakdown-,$(LP2_POWER_RUNS)): lp2-breakdown-%:
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(LP2_RUN_$*) POWER_NAME=pwlc_lp2_$* \
	  POWER_NETLIST=$(LP2_DIR)/layout/pwlc.v > /dev/null
	test -s $(POWER_DIR)/pwlc_lp2_$*.txt

lp2-breakdown-commit: lp2-breakdown
	mkdir -p runs/lp2
	for point in $(LP2_POWER_RUNS); do cp $(POWER_DIR)/pwlc_lp2_$$point.txt runs/lp2/power_breakdown_pwlc_lp2_$$point.txt; done
