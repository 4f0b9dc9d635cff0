# lockstep of release 1.7's RTL against release 1.5's on the project's own bench, in poppy and Verilator

POPPY ?= poppy
VERILATOR ?= verilator

# new side
# LP2_LOCKSTEP_RELEASE=1.6 puts release 1.6's copy on the new side, which
# has release 1.5's function by design; its faults are the stand-ins.
LP2_LOCKSTEP_RELEASE ?= 1.7
ifeq ($(LP2_LOCKSTEP_RELEASE),1.6)
LP2_LOCKSTEP_DESIGN ?= $(LP_DESIGN)
LP2_LOCKSTEP_DESIGN_RULE ?= lp-design
LP2_LOCKSTEP_NEW_ID ?= 7041
LP2_LOCKSTEP_FAULTS ?= $(sort $(wildcard tests/cases/lp2_lockstep_standin_*.patch))
LP2_LOCKSTEP_MIN_FAULTS ?= 1
else
LP2_LOCKSTEP_DESIGN ?= build/lp2/design
LP2_LOCKSTEP_DESIGN_RULE ?= lp2-design
LP2_LOCKSTEP_NEW_ID ?= 7051
LP2_LOCKSTEP_FAULTS ?= $(sort $(filter-out tests/cases/lp2_lockstep_standin_%,$(wildcard tests/cases/lp2_lockstep_*.patch)))
LP2_LOCKSTEP_MIN_FAULTS ?= 3
endif
LP2_LOCKSTEP_BAD_ID ?= 7032

LP2_LOCKSTEP_DIR := build/lp2/lockstep
LP2_LOCKSTEP_WRAPPER := tests/unit/pwlc_lockstep_wrapper.sv
LP2_LOCKSTEP_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LP2_LOCKSTEP_TIMEOUT_S ?= 300
LP2_LOCKSTEP_JOBS ?= 4
LP2_LOCKSTEP_SIMULATORS ?= poppy verilator

# runs
# A run is TEST@SEED, or TEST@SEED@ring for a build that reaches the ring
# domain's reset (+define+RING_RESET_FORCE) and a run with +ring_reset.
LP2_LOCKSTEP_DESIGN_RUNS := workload@1 table@2 cal_edges@3 collide@4 latency@5 reset_rst@6 reset_dp@7 \
  resets_together@8 align@9 ring@10 raw,raw_status@11 raw_resets,raw_status_resets@12
LP2_LOCKSTEP_RING_RUNS := raw_resets,raw_status_resets@12@ring raw_status_resets@54@ring raw_status_resets@55@ring \
  raw_status_resets@56@ring
LP2_LOCKSTEP_SEED_RUNS := workload@21 workload@22 cal_edges@23 cal_edges@24 table@31 table@32 table@33 collide@34 \
  collide@35 latency@36 reset_rst@37 reset_rst@38 reset_rst@39 reset_dp@40 reset_dp@41 reset_dp@42 \
  resets_together@43 resets_together@44 resets_together@45 align@46 align@47 ring@48 ring@49 raw@50 \
  raw_resets@51 raw_resets@52 raw_status@53
LP2_LOCKSTEP_RUNS ?= $(LP2_LOCKSTEP_DESIGN_RUNS) $(LP2_LOCKSTEP_RING_RUNS) $(LP2_LOCKSTEP_SEED_RUNS)
LP2_LOCKSTEP_CI_RUNS ?= $(LP2_LOCKSTEP_DESIGN_RUNS) raw_resets,raw_status_resets@12@ring
LP2_LOCKSTEP_CI_VERILATOR_RUNS ?= workload@1 raw_resets,raw_status_resets@12@ring
LP2_LOCKSTEP_BAD_RUNS ?= workload@1 cal_edges@3 table@2 collide@4 reset_dp@7 resets_together@8 \
  raw_resets,raw_status_resets@12@ring
LP2_LOCKSTEP_BAD_SIMULATORS ?= poppy verilator
LP2_LOCKSTEP_BAD_ID_RUN ?= workload@1

# Every event class must be seen over a whole set of runs, or the set
# passes without having reset, calibrated or written anything.
LP2_LOCKSTEP_EVENTS := rst_n_in_traffic dp_reset_in_traffic ring_reset_alone lane_reset_in_traffic cal_on cal_off \
  raw updates host_writes host_reads fills id_reads
LP2_LOCKSTEP_CI_EVENTS := $(LP2_LOCKSTEP_EVENTS)

# sources in folder $(1), with the fault patch $(2) on the new copy's rtl/
# Release 1.5's modules get the suffix _ref and the new copy's top becomes
# pwlc_respin, so that the wrapper in tests/unit can be the bench's pwlc.
# The bench and its models are the new copy's own, read in place.
define lp2_lockstep_sources
	@echo "sources of the lockstep in $(1)$(if $(2), with $(2))"
	@rm -rf $(1)
	@mkdir -p $(1)/reference $(1)/new
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(METAL_DESIGN)/design.json > $(1)/reference_files.txt
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(LP2_LOCKSTEP_DESIGN)/design.json > $(1)/new_files.txt
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	  $(LP2_LOCKSTEP_DESIGN)/design.json > $(1)/bench_files.txt
	@test -s $(1)/reference_files.txt && test -s $(1)/new_files.txt && test -s $(1)/bench_files.txt
	@names=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $$(cat $(1)/reference_files.txt)); \
	test -n "$$names" || exit 1; \
	rename=$$(for name in $$names; do printf ' -e s/\\<%s\\>/%s_ref/g' $$name $$name; done); \
	for file in $$(cat $(1)/reference_files.txt); do \
	  { echo "// release 1.5's $$file, modules renamed by tools/lp2_lockstep.mk"; sed $$rename $$file; } \
	    > $(1)/reference/$$(basename $$file) || exit 1; \
	done; \
	for name in $$names; do grep -q "^module $${name}_ref\>" $(1)/reference/*.sv || exit 1; done
	@! grep -h "^module" $(1)/reference/*.sv | grep -v "^module [A-Za-z0-9_]*_ref\>"
	@cp -r $(LP2_LOCKSTEP_DESIGN)/rtl $(1)/new/
	@$(if $(2),patch -p1 -s -N -d $(1)/new < $(2))
	@! find $(1)/new -name "*.rej" -o -name "*.orig" | grep .
	@for file in $$(cat $(1)/new_files.txt); do \
	  case $$file in $(LP2_LOCKSTEP_DESIGN)/rtl/*) ;; *) echo "$$file is not in the new copy's rtl/"; exit 1;; esac; \
	done
	@{ echo "// the new copy's rtl/pwlc.sv$(if $(2), with $(2)), top renamed by tools/lp2_lockstep.mk"; \
	  sed 's/^module pwlc\>/module pwlc_respin/' $(1)/new/rtl/pwlc.sv; } > $(1)/new/pwlc_respin.sv
	@test "$$(grep -c '^module pwlc_respin\>' $(1)/new/pwlc_respin.sv)" -eq 1
	@{ echo "// written by tools/lp2_lockstep.mk"; \
	  echo "+define+FUNCTIONAL"; \
	  echo "$(LP2_LOCKSTEP_DESIGN)/tb/models/sg13g2_slgcp_1.v"; \
	  echo "$(LP2_LOCKSTEP_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; \
	  echo "$(LP2_LOCKSTEP_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v"; \
	  for file in $$(cat $(1)/reference_files.txt); do echo "$(1)/reference/$$(basename $$file)"; done; \
	  for file in $$(cat $(1)/new_files.txt); do \
	    if [ "$$(basename $$file)" = pwlc.sv ]; then echo "$(1)/new/pwlc_respin.sv"; \
	    else echo "$(1)/new/rtl/$$(basename $$file)"; fi; \
	  done; \
	  echo "$(LP2_LOCKSTEP_WRAPPER)"; \
	  cat $(1)/bench_files.txt; } > $(1)/files.f
	@grep -q "/pwlc_respin.sv$$" $(1)/files.f
	@for file in $$(grep -v "^//\|^+" $(1)/files.f); do test -s $$file || { echo "missing $$file"; exit 1; }; done
	@test "$$(grep -l "^module pwlc\>" $$(grep -v "^//\|^+" $(1)/files.f))" = "$(LP2_LOCKSTEP_WRAPPER)"
endef

# Verilator build of variant $(2) (plain, or ring for the build that reaches
# the ring domain's reset) in folder $(1)
define lp2_lockstep_verilate_one
	defines=""; [ $(2) = ring ] && defines=+define+RING_RESET_FORCE; \
	start=$$(date +%s.%N); \
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module pwlc_tb \
	  --build-jobs $(LP2_LOCKSTEP_JOBS) --Mdir $(1)/verilator_$(2) -o pwlc_tb -f $(1)/files.f $$defines \
	  > $(1)/verilator_$(2).log 2>&1 || { tail -30 $(1)/verilator_$(2).log; exit 1; }; \
	printf 'Verilator build %s in %.1f s\n' $(2) $$(echo "$$(date +%s.%N) - $$start" | bc)
endef

# the Verilator builds that the runs $(2) need, in folder $(1)
define lp2_lockstep_verilate
	for variant in $$(for run in $(2); do case $$run in *@ring) echo ring;; *) echo plain;; esac; done | sort -u); do \
	  $(call lp2_lockstep_verilate_one,$(1),$$variant); \
	done
endef

# one run: $(1) simulator, $(2) sources folder, $(3) run, $(4) the new copy's
# ID, $(5) log folder; the log is named after the run, with @ and commas made
# dashes
define lp2_lockstep_run
	name=$$(echo "$(3)" | tr '@,' '--'); \
	test=$$(echo "$(3)" | cut -d@ -f1); \
	seed=$$(echo "$(3)" | cut -d@ -f2); \
	variant=plain; ring=""; defines=""; \
	case "$(3)" in *@ring) variant=ring; ring=+ring_reset; defines=+define+RING_RESET_FORCE;; esac; \
	mkdir -p $(5); \
	log=$(5)/$$name.log; \
	start=$$(date +%s.%N); \
	if [ $(1) = poppy ]; then \
	  timeout $(LP2_LOCKSTEP_TIMEOUT_S) $(POPPY) sim -f $(2)/files.f -nospecify --timescale 1ns/1ps $$defines \
	    --top pwlc_tb --seed $$seed --threads 1 --build-threads 1 \
	    +test=$$test +seed=$$seed $$ring +lockstep_new_id=$(4) > $$log 2>&1; \
	else \
	  timeout $(LP2_LOCKSTEP_TIMEOUT_S) $(2)/verilator_$$variant/pwlc_tb \
	    +test=$$test +seed=$$seed $$ring +lockstep_new_id=$(4) > $$log 2>&1; \
	fi; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc)
endef

# A run passes only with exit code 0, the bench's PASS line and the
# lockstep's, so a crash, a time-out or a missing line fails.
define lp2_lockstep_judge
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log && grep -q "^LOCKSTEP PASS: " $$log \
	   && grep -q "^LOCKSTEP CYCLES " $$log && grep -q "^LOCKSTEP EVENTS " $$log \
	   && ! grep -q "^LOCKSTEP FAIL\|^LOCKSTEP MISMATCH" $$log; then verdict=passed; else verdict=FAILED; fi
endef

.PHONY: lp2-lockstep lp2-lockstep-ci lp2-lockstep-bad lp2-lockstep-bad-id lp2-lockstep-sources lp2-lockstep-one \
  lp2-lockstep-set lp2-lockstep-summary clean-lp2-lockstep

lp2-lockstep-sources: metal-design $(LP2_LOCKSTEP_DESIGN_RULE)
	$(call lp2_lockstep_sources,$(LP2_LOCKSTEP_DIR)/$(LP2_LOCKSTEP_SET))

# one run of a set, for the parallel loop of lp2-lockstep-set
lp2-lockstep-one:
	@$(call lp2_lockstep_run,$(LP2_LOCKSTEP_SIM),$(LP2_LOCKSTEP_DIR)/$(LP2_LOCKSTEP_SET),$(LP2_LOCKSTEP_RUN),$(LP2_LOCKSTEP_NEW_ID),$(LP2_LOCKSTEP_DIR)/$(LP2_LOCKSTEP_SET)/$(LP2_LOCKSTEP_SIM)); \
	$(call lp2_lockstep_judge); \
	printf '%s %s %s %.1f %s\n' $(LP2_LOCKSTEP_SIM) "$(LP2_LOCKSTEP_RUN)" $$verdict $$seconds $$status \
	  > $(LP2_LOCKSTEP_DIR)/$(LP2_LOCKSTEP_SET)/$(LP2_LOCKSTEP_SIM)/$$name.result; \
	printf '%-9s %-40s %s in %5.1f s (exit %s)\n' $(LP2_LOCKSTEP_SIM) "$(LP2_LOCKSTEP_RUN)" $$verdict $$seconds $$status; \
	test $$verdict = passed || { grep "^LOCKSTEP\|ERROR\|BENCH\|rror" $$log | head -20; exit 1; }

# a set of runs: $(LP2_LOCKSTEP_SET) names the folder, LP2_LOCKSTEP_POPPY_RUNS
# and LP2_LOCKSTEP_VERILATOR_RUNS the runs of each simulator
LP2_LOCKSTEP_SET ?= all
LP2_LOCKSTEP_POPPY_RUNS ?= $(LP2_LOCKSTEP_RUNS)
LP2_LOCKSTEP_VERILATOR_RUNS ?= $(LP2_LOCKSTEP_RUNS)
LP2_LOCKSTEP_SET_EVENTS ?= $(LP2_LOCKSTEP_EVENTS)

lp2-lockstep-set: lp2-lockstep-sources
	@begin=$$(date +%s.%N); \
	echo "new copy $(LP2_LOCKSTEP_DESIGN) (release $(LP2_LOCKSTEP_RELEASE), ID $(LP2_LOCKSTEP_NEW_ID)) against release 1.5's $(METAL_DESIGN)"; \
	set=$(LP2_LOCKSTEP_DIR)/$(LP2_LOCKSTEP_SET); \
	if echo " $(LP2_LOCKSTEP_SIMULATORS) " | grep -q " verilator "; then \
	  $(call lp2_lockstep_verilate,$$set,$(LP2_LOCKSTEP_VERILATOR_RUNS)); \
	fi; \
	for sim in $(LP2_LOCKSTEP_SIMULATORS); do \
	  case $$sim in \
	    poppy) runs="$(LP2_LOCKSTEP_POPPY_RUNS)";; \
	    verilator) runs="$(LP2_LOCKSTEP_VERILATOR_RUNS)";; \
	    *) echo "unknown simulator $$sim"; exit 1;; \
	  esac; \
	  rm -rf $$set/$$sim; mkdir -p $$set/$$sim; \
	  printf '%s\n' $$runs | xargs -P $(LP2_LOCKSTEP_JOBS) -I {} \
	    $(MAKE) --no-print-directory -s lp2-lockstep-one LP2_LOCKSTEP_SIM=$$sim LP2_LOCKSTEP_RUN={} \
	      LP2_LOCKSTEP_SET=$(LP2_LOCKSTEP_SET); \
	done; \
	printf 'wall time %.1f s\n' $$(echo "$$(date +%s.%N) - $$begin" | bc)
	@$(MAKE) --no-print-directory -s lp2-lockstep-summary LP2_LOCKSTEP_SET=$(LP2_LOCKSTEP_SET)

# Every run of the set must have passed, and the events of each simulator's
# runs, added up, must cover every class.
lp2-lockstep-summary:
	@set=$(LP2_LOCKSTEP_DIR)/$(LP2_LOCKSTEP_SET); failed=0; \
	for sim in $(LP2_LOCKSTEP_SIMULATORS); do \
	  case $$sim in \
	    poppy) runs="$(LP2_LOCKSTEP_POPPY_RUNS)";; \
	    *) runs="$(LP2_LOCKSTEP_VERILATOR_RUNS)";; \
	  esac; \
	  passed=0; total=0; seconds=0; \
	  for run in $$runs; do \
	    total=$$((total + 1)); \
	    result=$$set/$$sim/$$(echo "$$run" | tr '@,' '--').result; \
	    if [ -s $$result ] && [ "$$(cut -d' ' -f3 $$result)" = passed ]; then \
	      passed=$$((passed + 1)); seconds=$$(echo "$$seconds + $$(cut -d' ' -f4 $$result)" | bc); \
	    else \
	      echo "$$sim $$run did not pass ($$result)"; failed=1; \
	    fi; \
	  done; \
	  printf '%s: %s of %s runs passed, %.1f s of simulation\n' $$sim $$passed $$total $$seconds; \
	  logs=$$(for run in $$runs; do echo $$set/$$sim/$$(echo "$$run" | tr '@,' '--').log; done); \
	  cat $$logs 2>/dev/null | awk -v sim=$$sim -v required="$(LP2_LOCKSTEP_SET_EVENTS)" ' \
	    /^LOCKSTEP CYCLES / { for (i = 3; i <= NF; i++) { split($$i, pair, "="); cycles[pair[1]] += pair[2]; \
	                          if (!(pair[1] in seen_cycle)) { seen_cycle[pair[1]] = 1; cycle_order[++nc] = pair[1] } } } \
	    /^LOCKSTEP EVENTS / { for (i = 3; i <= NF; i++) { split($$i, pair, "="); events[pair[1]] += pair[2]; \
	                          if (!(pair[1] in seen_event)) { seen_event[pair[1]] = 1; event_order[++ne] = pair[1] } } } \
	    END { line = sim ": cycles compared:"; for (i = 1; i <= nc; i++) line = line " " cycle_order[i] "=" cycles[cycle_order[i]]; \
	          print line; \
	          line = sim ": events:"; for (i = 1; i <= ne; i++) line = line " " event_order[i] "=" events[event_order[i]]; \
	          print line; \
	          n = split(required, names, " "); missing = 0; \
	          for (i = 1; i <= n; i++) if (!(names[i] in events) || events[names[i]] == 0) { \
	            print sim ": FAIL no " names[i] " over the set"; missing = 1 } \
	          if (nc == 0) { print sim ": FAIL no LOCKSTEP CYCLES line"; missing = 1 } \
	          exit missing }' || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS lp2 lockstep set $(LP2_LOCKSTEP_SET)"; \
	else echo "FAIL lp2 lockstep set $(LP2_LOCKSTEP_SET)"; exit 1; fi

# every run in each simulator
lp2-lockstep:
	@$(MAKE) --no-print-directory lp2-lockstep-set LP2_LOCKSTEP_SET=all

# the design's own runs and one ring domain reset in poppy, two runs in
# Verilator, and the wrong ID
lp2-lockstep-ci:
	@$(MAKE) --no-print-directory lp2-lockstep-set LP2_LOCKSTEP_SET=ci \
	  LP2_LOCKSTEP_POPPY_RUNS="$(LP2_LOCKSTEP_CI_RUNS)" LP2_LOCKSTEP_VERILATOR_RUNS="$(LP2_LOCKSTEP_CI_VERILATOR_RUNS)" \
	  LP2_LOCKSTEP_SET_EVENTS="$(LP2_LOCKSTEP_CI_EVENTS)"
	@$(MAKE) --no-print-directory lp2-lockstep-bad-id LP2_LOCKSTEP_SET=ci
	@$(MAKE) --no-print-directory lp2-lockstep-bad-summary LP2_LOCKSTEP_SET=ci

# bad inputs
# The wrong ID for the new copy must fail the ID comparison, on the sources
# of a set already built (all, or ci).
lp2-lockstep-bad-id:
	@set=$(LP2_LOCKSTEP_DIR)/$(LP2_LOCKSTEP_SET); test -s $$set/files.f || { echo "no sources in $$set"; exit 1; }; \
	for sim in $(LP2_LOCKSTEP_SIMULATORS); do \
	  if [ $$sim = verilator ]; then \
	    case "$(LP2_LOCKSTEP_BAD_ID_RUN)" in *@ring) variant=ring;; *) variant=plain;; esac; \
	    test -x $$set/verilator_$$variant/pwlc_tb || { $(call lp2_lockstep_verilate_one,$$set,$$variant); }; \
	  fi; \
	  $(call lp2_lockstep_run,$$sim,$$set,$(LP2_LOCKSTEP_BAD_ID_RUN),$(LP2_LOCKSTEP_BAD_ID),$$set/bad_id_$$sim); \
	  grep "^LOCKSTEP MISMATCH\|^LOCKSTEP FAIL" $$log | head -3; \
	  if [ $$status -ne 0 ] && grep -q "^LOCKSTEP MISMATCH .* ring_out_data byte [34] of an ID read: " $$log \
	     && grep -q "^LOCKSTEP FAIL: " $$log && ! grep -q "^LOCKSTEP PASS" $$log; then \
	    printf '%s: the lockstep failed with the new copy held to ID %s, as it must (%.1f s)\n' $$sim $(LP2_LOCKSTEP_BAD_ID) $$seconds; \
	  else \
	    echo "$$sim: FAIL the lockstep did not fail on the wrong ID $(LP2_LOCKSTEP_BAD_ID) (exit $$status, $$log)"; exit 1; \
	  fi; \
	done

# Each planted fault goes into a copy of the new copy's rtl/, and the
# lockstep must report a mismatch on it in one of the bad runs, in each
# simulator. A run that fails for another reason does not count.
LP2_LOCKSTEP_FAULT_NAMES = $(patsubst tests/cases/%.patch,%,$(LP2_LOCKSTEP_FAULTS))

lp2-lockstep-bad: lp2-lockstep-bad-count $(addprefix lp2-lockstep-fault-,$(LP2_LOCKSTEP_FAULT_NAMES))
	@$(MAKE) --no-print-directory lp2-lockstep-sources LP2_LOCKSTEP_SET=bad_id
	@$(MAKE) --no-print-directory lp2-lockstep-bad-id LP2_LOCKSTEP_SET=bad_id
	@$(MAKE) --no-print-directory -s lp2-lockstep-one LP2_LOCKSTEP_SET=bad_id LP2_LOCKSTEP_SIM=poppy LP2_LOCKSTEP_RUN=workload@1
	@$(MAKE) --no-print-directory lp2-lockstep-bad-summary LP2_LOCKSTEP_SET=bad_id
	@echo "the lockstep failed on each of the $(words $(LP2_LOCKSTEP_FAULTS)) planted faults and on the wrong ID, and the summary on a thin set, as they must"

# The summary must fail on a set that misses event classes and a run: the
# tone alone has no resets, and latency@6 never ran.
.PHONY: lp2-lockstep-bad-summary
lp2-lockstep-bad-summary:
	@set=$(LP2_LOCKSTEP_DIR)/$(LP2_LOCKSTEP_SET); \
	test -s $$set/poppy/workload-1.result || { echo "no poppy run workload@1 in $$set"; exit 1; }; \
	! $(MAKE) --no-print-directory -s lp2-lockstep-summary LP2_LOCKSTEP_SIMULATORS=poppy \
	  LP2_LOCKSTEP_POPPY_RUNS="workload@1 latency@6" LP2_LOCKSTEP_SET_EVENTS="$(LP2_LOCKSTEP_EVENTS)" \
	  > $$set/bad_summary.log 2>&1 || { cat $$set/bad_summary.log; exit 1; }; \
	grep -q "^poppy latency@6 did not pass" $$set/bad_summary.log && \
	grep -q "^poppy: FAIL no dp_reset_in_traffic over the set" $$set/bad_summary.log && \
	grep -q "^FAIL lp2 lockstep set" $$set/bad_summary.log && \
	! grep -q "^PASS" $$set/bad_summary.log || { cat $$set/bad_summary.log; exit 1; }; \
	grep "FAIL\|did not pass" $$set/bad_summary.log | head -4; \
	echo "the summary failed on a set without resets and with a run missing, as it must"

.PHONY: lp2-lockstep-bad-count
lp2-lockstep-bad-count:
	@test $(words $(LP2_LOCKSTEP_FAULTS)) -ge $(LP2_LOCKSTEP_MIN_FAULTS) || { \
	  echo "FAIL only $(words $(LP2_LOCKSTEP_FAULTS)) planted faults for release $(LP2_LOCKSTEP_RELEASE), at least $(LP2_LOCKSTEP_MIN_FAULTS) needed"; \
	  exit 1; }

lp2-lockstep-fault-%: tests/cases/%.patch metal-design $(LP2_LOCKSTEP_DESIGN_RULE)
	$(call lp2_lockstep_sources,$(LP2_LOCKSTEP_DIR)/faults/$*,$<)
	@set=$(LP2_LOCKSTEP_DIR)/faults/$*; \
	for sim in $(LP2_LOCKSTEP_BAD_SIMULATORS); do \
	  caught=""; \
	  for run in $(LP2_LOCKSTEP_BAD_RUNS); do \
	    case $$run in *@ring) variant=ring;; *) variant=plain;; esac; \
	    if [ $$sim = verilator ] && [ ! -x $$set/verilator_$$variant/pwlc_tb ]; then \
	      $(call lp2_lockstep_verilate_one,$$set,$$variant); \
	    fi; \
	    $(call lp2_lockstep_run,$$sim,$$set,$$run,$(LP2_LOCKSTEP_NEW_ID),$$set/$$sim); \
	    if [ $$status -ne 0 ] && grep -q "^LOCKSTEP MISMATCH at [0-9.]* ns, " $$log \
	       && grep -q "^LOCKSTEP FAIL: " $$log && ! grep -q "^LOCKSTEP PASS" $$log; then \
	      grep "^LOCKSTEP MISMATCH" $$log | head -4; \
	      printf '%s: %s caught on %s in %.1f s\n' $$sim $* $$run $$seconds; \
	      caught=$$run; break; \
	    fi; \
	    printf '%s: %s not caught on %s (exit %s)\n' $$sim $* $$run $$status; \
	  done; \
	  test -n "$$caught" || { echo "FAIL $$sim: the lockstep passed the planted fault $* on every bad run"; exit 1; }; \
	done
	@echo "the lockstep failed on the planted fault $*, as it must"

clean-lp2-lockstep:
	rm -rf $(LP2_LOCKSTEP_DIR)

CLEAN_TARGETS += clean-lp2-lockstep
