# release 1.6's activity in the streaming window for release 1.7's power estimates, in poppy and Verilator

POPPY ?= poppy
VERILATOR ?= verilator
PYTHON ?= python3

LP2_ACTIVITY_DIR := build/lp2/activity
LP2_ACTIVITY_SOURCE := build/op/lp/design
LP2_ACTIVITY_DESIGN := $(LP2_ACTIVITY_DIR)/design
LP2_ACTIVITY_MONITOR := tests/unit/pwlc_activity_monitor.sv tests/unit/pwlc_activity_binds.sv
LP2_ACTIVITY_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LP2_ACTIVITY_PERIOD := 7.1428
LP2_ACTIVITY_TIMEOUT_S ?= 300
LP2_ACTIVITY_JOBS ?= 4
LP2_ACTIVITY_RECORD := runs/lp2/activity.txt
LP2_ACTIVITY_BAD := $(sort $(wildcard tests/cases/lp2_activity_*.sed))

# inputs
LP2_ACTIVITY_CASES := tone peak
LP2_ACTIVITY_RUN_tone := +test=workload +seed=1
LP2_ACTIVITY_RUN_peak := +test=cal_edges +seed=3

LP2_ACTIVITY_FOUR_STATE_LOGS = $(foreach case,$(LP2_ACTIVITY_CASES),$(LP2_ACTIVITY_DIR)/four_state/$(case).log)
LP2_ACTIVITY_VERILATOR_LOGS = $(foreach case,$(LP2_ACTIVITY_CASES),$(LP2_ACTIVITY_DIR)/verilator/$(case).log)
LP2_ACTIVITY_TREE := $(LP2_ACTIVITY_DIR)/tree/Vpwlc.tree.json

# design copy
# We take the streaming-window design of tools/operating.mk as it stands and
# have make build it only where it is missing, so that this target never
# rewrites another build folder.
LP2_ACTIVITY_SOURCE_RULE := $(if $(wildcard $(LP2_ACTIVITY_SOURCE)/design.json),,$(LP2_ACTIVITY_SOURCE)/design.json)

$(LP2_ACTIVITY_DESIGN)/design.json: $(LP2_ACTIVITY_SOURCE_RULE) \
  $(wildcard $(LP2_ACTIVITY_SOURCE)/rtl/*.sv $(LP2_ACTIVITY_SOURCE)/tb/*.sv $(LP2_ACTIVITY_SOURCE)/tb/models/*.v)
	rm -rf $(LP2_ACTIVITY_DESIGN)
	mkdir -p $(LP2_ACTIVITY_DESIGN)
	cp -r $(LP2_ACTIVITY_SOURCE)/rtl $(LP2_ACTIVITY_SOURCE)/tb $(LP2_ACTIVITY_SOURCE)/design.json $(LP2_ACTIVITY_DESIGN)/
	sed -i 's#"$(LP2_ACTIVITY_SOURCE)/#"$(LP2_ACTIVITY_DESIGN)/#' $@
	! grep -n "$(LP2_ACTIVITY_SOURCE)/" $@

# file lists: the copy's RTL with the macro and clock gate models, then also its bench and the counters
LP2_ACTIVITY_LIST = $(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
  print('\n'.join(d['files'] if sys.argv[2] == 'rtl' else d['bench']['files']))"

$(LP2_ACTIVITY_DIR)/rtl.f: $(LP2_ACTIVITY_DESIGN)/design.json tools/lp2_activity.mk
	{ echo "// written by tools/lp2_activity.mk"; \
	  printf '%s\n' +define+FUNCTIONAL "--timescale 1ns/1ps" $(LP2_ACTIVITY_DESIGN)/tb/models/sg13g2_slgcp_1.v \
	    $(LP2_ACTIVITY_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(LP2_ACTIVITY_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  $(LP2_ACTIVITY_LIST) $< rtl; } > $@
	test "$$(grep -c '^$(LP2_ACTIVITY_DESIGN)/rtl/' $@)" -gt 10

$(LP2_ACTIVITY_DIR)/files.f: $(LP2_ACTIVITY_DIR)/rtl.f $(LP2_ACTIVITY_MONITOR)
	{ cat $<; $(LP2_ACTIVITY_LIST) $(LP2_ACTIVITY_DESIGN)/design.json bench; printf '%s\n' $(LP2_ACTIVITY_MONITOR); } > $@
	test "$$(grep -c '^$(LP2_ACTIVITY_DESIGN)/tb/' $@)" -gt 3

# register list of the design copy
$(LP2_ACTIVITY_TREE): $(LP2_ACTIVITY_DIR)/rtl.f
	rm -rf $(dir $@)
	$(VERILATOR) --json-only -Wno-fatal -Wno-lint -Wno-style --top-module pwlc --Mdir $(dir $@) -f $< \
	  > $(LP2_ACTIVITY_DIR)/tree.log 2>&1 || { tail -20 $(LP2_ACTIVITY_DIR)/tree.log; exit 1; }
	test -s $@

# runs, each kept only after exit code 0
$(LP2_ACTIVITY_DIR)/four_state/%.log: $(LP2_ACTIVITY_DIR)/files.f
	mkdir -p $(dir $@)
	timeout $(LP2_ACTIVITY_TIMEOUT_S) $(POPPY) sim -f $< --top pwlc_tb --threads 1 \
	  --build-threads $(LP2_ACTIVITY_JOBS) $(LP2_ACTIVITY_RUN_$*) +period_ns=$(LP2_ACTIVITY_PERIOD) > $@.part 2>&1; \
	  status=$$?; tail -n 1 $@.part; test $$status -eq 0
	mv $@.part $@

$(LP2_ACTIVITY_DIR)/verilator/obj/pwlc_tb: $(LP2_ACTIVITY_DIR)/files.f
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pwlc_tb \
	  --build-jobs $(LP2_ACTIVITY_JOBS) --Mdir $(dir $@) -o pwlc_tb -f $< \
	  > $(LP2_ACTIVITY_DIR)/verilator/build.log 2>&1 || { tail -30 $(LP2_ACTIVITY_DIR)/verilator/build.log; exit 1; }

$(LP2_ACTIVITY_DIR)/verilator/%.log: $(LP2_ACTIVITY_DIR)/verilator/obj/pwlc_tb
	timeout $(LP2_ACTIVITY_TIMEOUT_S) $< $(LP2_ACTIVITY_RUN_$*) +period_ns=$(LP2_ACTIVITY_PERIOD) > $@.part 2>&1; \
	  status=$$?; tail -n 1 $@.part; test $$status -eq 0
	mv $@.part $@

# record: $(1) is the folder of the logs
lp2_activity_args = --period-ns $(LP2_ACTIVITY_PERIOD) --registers $(LP2_ACTIVITY_TREE) \
  $(foreach case,$(LP2_ACTIVITY_CASES),--case $(case)=$(1)/four_state/$(case).log --cross $(case)=$(1)/verilator/$(case).log)

.PHONY: lp2-activity lp2-activity-runs lp2-activity-bad clean-lp2-activity

lp2-activity-runs: $(LP2_ACTIVITY_FOUR_STATE_LOGS) $(LP2_ACTIVITY_VERILATOR_LOGS) $(LP2_ACTIVITY_TREE)

lp2-activity: lp2-activity-runs
	mkdir -p $(dir $(LP2_ACTIVITY_RECORD))
	$(PYTHON) scripts/lp2_activity.py $(call lp2_activity_args,$(LP2_ACTIVITY_DIR)) --target lp2-activity \
	  --out $(LP2_ACTIVITY_RECORD)

# Each sed script in tests/cases spoils a copy of the tone's log, the
# Verilator one for lp2_activity_cross_* and else poppy's, and the
# script must fail with the message on the sed script's "# expect:" line.
lp2-activity-bad: lp2-activity-runs
	test -n "$(LP2_ACTIVITY_BAD)"
	rm -rf $(LP2_ACTIVITY_DIR)/bad
	@for spoil in $(LP2_ACTIVITY_BAD); do \
	  name=$$(basename $$spoil .sed); folder=$(LP2_ACTIVITY_DIR)/bad/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$spoil); \
	  test -n "$$expect" || { echo "$$spoil has no expect line"; exit 1; }; \
	  mkdir -p $$folder/four_state $$folder/verilator; \
	  cp $(LP2_ACTIVITY_FOUR_STATE_LOGS) $$folder/four_state/; cp $(LP2_ACTIVITY_VERILATOR_LOGS) $$folder/verilator/; \
	  case $$name in lp2_activity_cross_*) side=verilator;; *) side=four_state;; esac; \
	  sed -i -f $$spoil $$folder/$$side/tone.log; \
	  ! cmp -s $$folder/$$side/tone.log $(LP2_ACTIVITY_DIR)/$$side/tone.log || { echo "$$spoil changed nothing"; exit 1; }; \
	  if $(PYTHON) scripts/lp2_activity.py $(call lp2_activity_args,$$folder) --target lp2-activity-bad \
	      --out $$folder/activity.txt > $$folder/check.out 2>&1; then \
	    echo "$$name: the check passed on a spoiled log"; exit 1; \
	  fi; \
	  cat $$folder/check.out; \
	  grep -qF -- "$$expect" $$folder/check.out || { echo "$$name: no '$$expect'"; exit 1; }; \
	  echo "$$name: the activity check failed, as it must"; \
	done
	@echo "the activity check failed on each of the $(words $(LP2_ACTIVITY_BAD)) spoiled logs, as it must"

clean-lp2-activity:
	rm -rf $(LP2_ACTIVITY_DIR)

CLEAN_TARGETS += clean-lp2-activity
