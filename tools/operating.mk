# power in operation (release 1.6.1): releases 1.5 (metal), 1.6 (lp) and the
# 160 MHz grade, release 1.3 (g160), each streaming the calibration tone
# (tone) and a full-scale tone near the Nyquist rate (peak), over the bench's
# streaming window alone. Not part of make signoff.

OP_DIR := build/op
OP_PATCH := operating/stream_window.patch
OP_RELEASES := metal lp 160
OP_POINTS := tone peak
OP_CONFIGS := $(foreach release,$(OP_RELEASES),$(foreach point,$(OP_POINTS),pwlc_$(release)_$(point)))

# each release's signed-off configuration and design copy
OP_BASE_metal := metal
OP_BASE_lp := lp
OP_BASE_160 := g160
OP_RUN_tone := +test=workload +seed=1
OP_RUN_peak := +test=cal_edges +seed=3
OP_WHAT_tone := the calibration tone cal_tone (0.0431 of the sample rate at about half scale, calibration on), the typical point
OP_WHAT_peak := cal_edges, a near full-scale tone at 0.4317 of the sample rate, the peak

# design copies: the release's design with the window patch on its bench;
# only changed files are moved in
.PHONY: op-designs
op-designs: $(foreach base,metal lp g160,$(OP_DIR)/$(base)/design/design.json)

$(OP_DIR)/%/design/design.json: build/%/design/design.json $(OP_PATCH)
	rm -rf $(OP_DIR)/$*/scratch
	mkdir -p $(OP_DIR)/$*/scratch
	cp -r build/$*/design/rtl build/$*/design/tb build/$*/design/design.json $(OP_DIR)/$*/scratch/
	sed -i 's#"build/$*/design/#"#' $(OP_DIR)/$*/scratch/design.json
	patch -p1 -s -N --no-backup-if-mismatch -d $(OP_DIR)/$*/scratch < $(OP_PATCH)
	! find $(OP_DIR)/$*/scratch -name "*.rej" -o -name "*.orig" | grep .
	test "$$(grep -c 'FIGURE stream_\(from\|to\)_ns' $(OP_DIR)/$*/scratch/tb/pwlc_tb_tests.sv)" -eq 2
	sed -i 's#"rtl/#"$(OP_DIR)/$*/design/rtl/#; s#"tb/#"$(OP_DIR)/$*/design/tb/#' $(OP_DIR)/$*/scratch/design.json
	mkdir -p $(OP_DIR)/$*/design
	rsync -rc --delete $(OP_DIR)/$*/scratch/ $(OP_DIR)/$*/design/
	rm -rf $(OP_DIR)/$*/scratch
	touch $@

# The six configurations are written from the released ones by
# scripts/op_config.py and committed; op-configs-check fails where a committed
# one differs from what the script writes, and op-configs-check-bad must see
# it fail on a configuration with one line changed.
OP_CONFIG_ARGS = --release signoff/pwlc_$(1).toml --limits signoff/pwlc_$(1)_$(2).limits.toml \
  --design $(OP_DIR)/$(OP_BASE_$(1))/design/design.json --run "$(OP_RUN_$(2))" --what "$(OP_WHAT_$(2))"

.PHONY: op-configs op-configs-check op-configs-check-bad
op-configs:
	$(foreach release,$(OP_RELEASES),$(foreach point,$(OP_POINTS),\
	  $(PYTHON) scripts/op_config.py $(call OP_CONFIG_ARGS,$(release),$(point)) --out signoff/pwlc_$(release)_$(point).toml &&)) true

op-configs-check:
	$(foreach release,$(OP_RELEASES),$(foreach point,$(OP_POINTS),\
	  $(PYTHON) scripts/op_config.py $(call OP_CONFIG_ARGS,$(release),$(point)) --out signoff/pwlc_$(release)_$(point).toml --check &&)) true

op-configs-check-bad:
	mkdir -p $(OP_DIR)/bad
	sed 's/^to_ns = .*/to_ns = 1479769/' signoff/pwlc_lp_tone.toml > $(OP_DIR)/bad/pwlc_lp_tone.toml
	! cmp -s signoff/pwlc_lp_tone.toml $(OP_DIR)/bad/pwlc_lp_tone.toml
	! $(PYTHON) scripts/op_config.py $(call OP_CONFIG_ARGS,lp,tone) --out $(OP_DIR)/bad/pwlc_lp_tone.toml --check > $(OP_DIR)/bad/check.out
	cat $(OP_DIR)/bad/check.out
	grep -q "^FAIL .* differs from what scripts/op_config.py writes from signoff/pwlc_lp.toml$$" $(OP_DIR)/bad/check.out
	@echo "the configuration check failed on the changed window, as it must"

# the locked limits against the workspace's (N/A outside it)
.PHONY: signoff-lock
signoff-lock:
	signoff lock

# The window patch's design and bench checks on one configuration, for CI:
# the workload's run must print the streaming window, with its start before
# its end. op-window-check-bad must see the figure check fail on a report
# without them.
OP_WINDOW_CHECK = $(PYTHON) -c "import json, sys; f = json.load(open(sys.argv[1]))['figures']; \
  a, b = f.get('bench_stream_from_ns'), f.get('bench_stream_to_ns'); print('streaming window', a, b); \
  sys.exit(0 if a is not None and b is not None and 0 < a < b else 1)"

.PHONY: bench-signoff-op op-window-check-bad
bench-signoff-op: $(OP_DIR)/lp/design/design.json
	signoff run signoff/pwlc_lp_tone.toml --only lock,design,bench --out build/signoff/ci_op_lp_tone
	$(OP_WINDOW_CHECK) build/signoff/ci_op_lp_tone/report.json
	$(MAKE) --no-print-directory op-window-check-bad

op-window-check-bad:
	mkdir -p $(OP_DIR)/bad
	$(PYTHON) -c "import json, sys; r = json.load(open(sys.argv[1])); r['figures'].pop('bench_stream_to_ns'); \
	  json.dump(r, open(sys.argv[2], 'w'))" build/signoff/ci_op_lp_tone/report.json $(OP_DIR)/bad/window_report.json
	! $(OP_WINDOW_CHECK) $(OP_DIR)/bad/window_report.json
	@echo "the window check failed on a report without the window's end, as it must"

# All six sign-offs in operation, two at a time (make -j2 operating-power
# keeps the machine's rule of two sign-offs beside a layout). The respin's
# two run whole; the others run bench, placement, power, ir and goals. Each has its own folder.
OP_SIGNOFF_DIR := build/signoff/op
OP_WHOLE := pwlc_lp_tone pwlc_lp_peak
OP_PARTIAL := pwlc_metal_tone pwlc_metal_peak pwlc_160_tone pwlc_160_peak
# The goals of the locked limits need the bench's throughput and latency and
# the placement's die and macro areas, so bench and placement run with power,
# ir and goals (about a minute more).
OP_ONLY := bench,placement,power,ir,goals
# make operating-power OP_RECORD=--record renews the record rows of the two
# whole runs (runs/signoff.csv)
OP_RECORD ?=

.PHONY: operating-power $(addprefix op-signoff-,$(OP_CONFIGS))
operating-power: $(addprefix op-signoff-,$(OP_PARTIAL) $(OP_WHOLE))
	@for name in $(OP_CONFIGS); do printf '%s: ' $$name; tail -n 1 $(OP_SIGNOFF_DIR)/$$name.log; done
	@for name in $(OP_WHOLE); do tail -n 1 $(OP_SIGNOFF_DIR)/$$name.log | grep -q '^SIGNOFF PASS ' || exit 1; done
	@for name in $(OP_PARTIAL); do tail -n 1 $(OP_SIGNOFF_DIR)/$$name.log | grep -q '^SIGNOFF PARTIAL ' || exit 1; done

$(addprefix op-signoff-,$(OP_WHOLE)): op-signoff-%: $(OP_DIR)/lp/design/design.json
	mkdir -p $(OP_SIGNOFF_DIR)
	signoff run signoff/$*.toml $(OP_RECORD) --out $(OP_SIGNOFF_DIR)/$* > $(OP_SIGNOFF_DIR)/$*.log 2>&1; status=$$?; \
	  tail -n 3 $(OP_SIGNOFF_DIR)/$*.log; test $$status -eq 0

$(addprefix op-signoff-pwlc_metal_,$(OP_POINTS)): op-signoff-pwlc_metal_%: $(OP_DIR)/metal/design/design.json
	mkdir -p $(OP_SIGNOFF_DIR)
	signoff run signoff/pwlc_metal_$*.toml --only $(OP_ONLY) --out $(OP_SIGNOFF_DIR)/pwlc_metal_$* > $(OP_SIGNOFF_DIR)/pwlc_metal_$*.log 2>&1; \
	  status=$$?; tail -n 3 $(OP_SIGNOFF_DIR)/pwlc_metal_$*.log; test $$status -eq 0

$(addprefix op-signoff-pwlc_160_,$(OP_POINTS)): op-signoff-pwlc_160_%: $(OP_DIR)/g160/design/design.json
	mkdir -p $(OP_SIGNOFF_DIR)
	signoff run signoff/pwlc_160_$*.toml --only $(OP_ONLY) --out $(OP_SIGNOFF_DIR)/pwlc_160_$* > $(OP_SIGNOFF_DIR)/pwlc_160_$*.log 2>&1; \
	  status=$$?; tail -n 3 $(OP_SIGNOFF_DIR)/pwlc_160_$*.log; test $$status -eq 0

# Breakdown of each run by group and unit, by the release's breakdown rule
# (tools/power.mk). OP_RUN_<name> names another run folder under
# build/signoff for a configuration, such as a record run made by hand.
OP_NETLIST_metal := build/metal/layout/pwlc.v
OP_NETLIST_lp := build/lp/layout/pwlc.v
OP_NETLIST_160 := build/g160/pnr/final/pwlc.v
op_release = $(word 2,$(subst _, ,$(1)))
op_run = $(or $(OP_RUN_$(1)),op/$(1))

.PHONY: op-breakdown $(addprefix op-breakdown-,$(OP_CONFIGS))
op-breakdown: $(addprefix op-breakdown-,$(OP_CONFIGS))

$(addprefix op-breakdown-,$(OP_CONFIGS)): op-breakdown-%:
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(call op_run,$*) POWER_NAME=$* \
	  POWER_NETLIST=$(OP_NETLIST_$(call op_release,$*)) > /dev/null
	test -s $(POWER_DIR)/$*.txt

# The record: the six breakdowns in runs/operating/ and the tables in
# runs/operating_power.rst, written by scripts/op_table.py. OP_RUN_NAME is
# the name the record gives the runs.
OP_RUN_NAME ?= op2
OP_TABLE_CASES = $(foreach name,$(OP_CONFIGS),--case $(name)=$(OP_RUN_NAME)/$(notdir $(call op_run,$(name))):$(POWER_DIR)/$(name).txt:build/signoff/$(call op_run,$(name))/report.json)

.PHONY: op-table op-table-bad op-record
op-table: op-breakdown
	mkdir -p $(OP_DIR)
	$(PYTHON) scripts/op_table.py --record runs/signoff.csv $(OP_TABLE_CASES) --out $(OP_DIR)/operating_power.rst

# A report whose power check names no window (the whole run's power) must fail.
op-table-bad: op-breakdown
	mkdir -p $(OP_DIR)/bad
	$(PYTHON) -c "import json, sys; r = json.load(open(sys.argv[1])); \
	  r['checks']['power']['notes'] = [n for n in r['checks']['power']['notes'] if 'counted from' not in n]; \
	  json.dump(r, open(sys.argv[2], 'w'))" build/signoff/$(call op_run,pwlc_lp_tone)/report.json $(OP_DIR)/bad/report.json
	! $(PYTHON) scripts/op_table.py --record runs/signoff.csv \
	  $(subst build/signoff/$(call op_run,pwlc_lp_tone)/report.json,$(OP_DIR)/bad/report.json,$(OP_TABLE_CASES)) \
	  --out $(OP_DIR)/bad/operating_power.rst > $(OP_DIR)/bad/table.out
	cat $(OP_DIR)/bad/table.out
	grep -q "^FAIL .*report.json: the power check names no window, so it counted the whole run$$" $(OP_DIR)/bad/table.out
	@echo "the table failed on a power run over the whole workload, as it must"

op-record: op-table
	mkdir -p runs/operating
	for name in $(OP_CONFIGS); do cp $(POWER_DIR)/$$name.txt runs/operating/power_breakdown_$$name.txt; done
	cp $(OP_DIR)/operating_power.rst runs/operating_power.rst

.PHONY: clean-op
clean-op:
	rm -rf $(OP_DIR) $(OP_SIGNOFF_DIR)

CLEAN_TARGETS += clean-op
