# bench tests of release 1.7's two table mends, on the release's copy and on copies without each mend

LP2_MEND_DIR := build/lp2/mend
LP2_MEND_PERIOD := 7.1428
LP2_MEND_TIMEOUT_S ?= 60
LP2_MEND_TESTS := fill_updates tbl_cmd_reserved

# runs as design.json lists them, each test after one of the design's own
LP2_MEND_RUN_fill_updates := +test=table,fill_updates +seed=2
LP2_MEND_RUN_tbl_cmd_reserved := +test=ring,tbl_cmd_reserved +seed=10

# the mend each test stands for, and its message without it
LP2_MEND_WITHOUT_fill_updates := 06
LP2_MEND_WITHOUT_tbl_cmd_reserved := 07
LP2_MEND_FAILURE_fill_updates := ERROR fill_updates: phase [0-3] holds no contiguous run of its
LP2_MEND_FAILURE_tbl_cmd_reserved := ERROR tbl_cmd_reserved: TBL_CMD 000c started a table access

LP2_MEND_FILES = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] if sys.argv[2] == "rtl" else d["bench"]["files"]))'

# Verilator build of the copy in $(2) into folder $(1), by tb/Makefile's own
# rule so that models, defines and options stay those of the bench
define lp2_mend_build
	mkdir -p $(1)
	rtl=$$($(LP2_MEND_FILES) $(2)/design.json rtl) && bench=$$($(LP2_MEND_FILES) $(2)/design.json bench) && \
	  test -n "$$rtl" && test -n "$$bench" && \
	  $(MAKE) --no-print-directory -C tb build OUT=$(abspath $(1)) RTL="$$rtl" BENCH="$$bench"
endef

# one run of test $(2) in folder $(1); sets log, status and seconds
define lp2_mend_run
	log=$(1)/$(2).log; \
	start=$$(date +%s.%N); \
	timeout $(LP2_MEND_TIMEOUT_S) $(1)/obj/pwlc_tb $(LP2_MEND_RUN_$(2)) +period_ns=$(LP2_MEND_PERIOD) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	verdict=$$(grep "^BENCH " $$log | tail -n 1)
endef

LP2_MEND_TARGETS := $(addprefix lp2-mend-good-,$(LP2_MEND_TESTS)) $(addprefix lp2-mend-bad-,$(LP2_MEND_TESTS))

.PHONY: lp2-mend-tests lp2-mend-tests-bad $(LP2_MEND_TARGETS) clean-lp2-mend

# release 1.7's copy, where a run passes only with exit code 0 and the
# bench's pass line last
lp2-mend-tests: lp2-design
	$(call lp2_mend_build,$(LP2_MEND_DIR)/good,$(LP2_DIR)/design)
	$(foreach test,$(LP2_MEND_TESTS),$(MAKE) --no-print-directory lp2-mend-good-$(test) &&) true

$(addprefix lp2-mend-good-,$(LP2_MEND_TESTS)): lp2-mend-good-%:
	@$(call lp2_mend_run,$(LP2_MEND_DIR)/good,$*); \
	printf '%-17s on release 1.7: %s in %.1f s (exit %s)\n' $* "$$verdict" $$seconds $$status; \
	grep "ERROR" $$log | head -8; \
	test $$status -eq 0 && test "$$verdict" = "BENCH PASS"

# Each copy takes release 1.7's patches without one mend, the bench's tests
# and the window patch. Its test must run to the end and fail with its own
# message, so that a build error, a crash or a time-out does not count.
lp2-mend-tests-bad: lp2-design
	$(foreach test,$(LP2_MEND_TESTS),$(MAKE) --no-print-directory lp2-mend-bad-$(test) &&) true
	@echo "each test failed on the copy without its own mend, as it must"

$(addprefix lp2-mend-bad-,$(LP2_MEND_TESTS)): lp2-mend-bad-%: lp-design
	$(MAKE) --no-print-directory lp-design LP_DIR=$(LP2_MEND_DIR)/without_$(LP2_MEND_WITHOUT_$*) \
	  LP_BASE_DESIGN=$(LP_DESIGN) LP_PATCHES="$(filter-out lp2/$(LP2_MEND_WITHOUT_$*)_%,$(LP2_PATCHES))"
	test "$$(grep -c 'FIGURE stream_\(from\|to\)_ns' $(LP2_MEND_DIR)/without_$(LP2_MEND_WITHOUT_$*)/design/tb/pwlc_tb_tests.sv)" -eq 2
	$(call lp2_mend_build,$(LP2_MEND_DIR)/without_$(LP2_MEND_WITHOUT_$*),$(LP2_MEND_DIR)/without_$(LP2_MEND_WITHOUT_$*)/design)
	@$(call lp2_mend_run,$(LP2_MEND_DIR)/without_$(LP2_MEND_WITHOUT_$*),$*); \
	printf '%-17s without lp2/%s: %s in %.1f s (exit %s)\n' $* $(LP2_MEND_WITHOUT_$*) "$$verdict" $$seconds $$status; \
	grep "$(LP2_MEND_FAILURE_$*)" $$log | head -2; \
	test $$status -eq 0 && test "$$verdict" = "BENCH FAIL" && grep -q "$(LP2_MEND_FAILURE_$*)" $$log

clean-lp2-mend:
	rm -rf $(LP2_MEND_DIR)

CLEAN_TARGETS += clean-lp2-mend
