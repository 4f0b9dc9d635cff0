# scan rules and spare cells of the metal-only change, with the list of the spares it uses

# The layout of release 1.5 and the list of used spares that the layout stage
# writes beside it. A trial on other files points these at a scratch folder.
# The change keeps release 1.4's placement, so the clusters are those of its
# plan report.
METAL_NETLIST ?= build/metal/layout/pwlc.v
METAL_DEF ?= build/metal/layout/pwlc.def
METAL_USED ?= build/metal/layout/used_spares.txt
METAL_CHECKS ?= build/metal/checks
METAL_SPARE_PLAN ?= $(SPARE_LAYOUT)/plan_report.txt

METAL_SCAN_DIR = $(METAL_CHECKS)/scan
METAL_SPARE_DIR = $(METAL_CHECKS)/spares

.PHONY: check-scan-metal check-scan-metal-bad check-spares-metal check-spares-metal-bad

# scan rules
# The chains are release 1.4's with the used spare flops added, so the core
# spread of release 1.2 holds. The ring chain has no length rule, and the
# bench takes every chain's length from chains.svh.
# $(1) folder, $(2) netlist, $(3) used spare list
define metal_scan_check
	$(PYTHON) scripts/check_scan.py $(2) $(SCAN_LIBS) --core-spread $(ECO_CORE_SPREAD) \
	  --spare-flops '$(SPARE_FLOP_NAMES)' --used-spares $(3) --include $(1)/chains.svh $(SCAN_PROBES) > $(1)/check.txt
endef

check-scan-metal:
	test -s $(METAL_NETLIST)
	test -s $(METAL_USED)
	rm -rf $(METAL_SCAN_DIR)/rules
	mkdir -p $(METAL_SCAN_DIR)/rules
	$(call metal_scan_check,$(METAL_SCAN_DIR)/rules,$(METAL_NETLIST),$(METAL_USED)) \
	  || { cat $(METAL_SCAN_DIR)/rules/check.txt; exit 1; }
	cat $(METAL_SCAN_DIR)/rules/check.txt

# The check must fail on the netlist with the first listed spare flop left
# off its chain, on that flop alone among the flops, on a list that names an
# instance the netlist lacks, and on a list line it cannot read.
METAL_SCAN_BAD = $(METAL_SCAN_DIR)/bad
METAL_ABSENT_SPARE ?= spare_99_nor0 sg13g2_nor2_1

check-scan-metal-bad:
	test -s $(METAL_NETLIST)
	test -s $(METAL_USED)
	rm -rf $(METAL_SCAN_BAD)
	mkdir -p $(METAL_SCAN_BAD)/off_chain $(METAL_SCAN_BAD)/absent $(METAL_SCAN_BAD)/unreadable
	flop=$$(awk '$$2 ~ /^sg13g2_s?df/ { print $$1; exit }' $(METAL_USED)); test -n "$$flop" && \
	$(PYTHON) tests/cases/used_flop_off_chain.py $(METAL_NETLIST) $(METAL_SCAN_BAD)/off_chain/pwlc.v \
	  --used $(METAL_USED) --flop $$flop && \
	{ $(call metal_scan_check,$(METAL_SCAN_BAD)/off_chain,$(METAL_SCAN_BAD)/off_chain/pwlc.v,$(METAL_USED)); \
	  test $$? -eq 1; } && \
	cat $(METAL_SCAN_BAD)/off_chain/check.txt && \
	grep -q "^HOLD   chains: " $(METAL_SCAN_BAD)/off_chain/check.txt && \
	grep -q "^BROKEN flops: 1 fault" $(METAL_SCAN_BAD)/off_chain/check.txt && \
	grep -q "^  $$flop is on no chain$$" $(METAL_SCAN_BAD)/off_chain/check.txt && \
	grep -q "^used spare flop $$flop: on no chain" $(METAL_SCAN_BAD)/off_chain/check.txt
	{ cat $(METAL_USED); echo "$(METAL_ABSENT_SPARE) not in the layout"; } > $(METAL_SCAN_BAD)/absent/used_spares.txt
	$(call metal_scan_check,$(METAL_SCAN_BAD)/absent,$(METAL_NETLIST),$(METAL_SCAN_BAD)/absent/used_spares.txt); \
	  test $$? -eq 1
	cat $(METAL_SCAN_BAD)/absent/check.txt
	grep -q "^BROKEN used spares: 1 fault" $(METAL_SCAN_BAD)/absent/check.txt
	grep -q "^  .*: $(word 1,$(METAL_ABSENT_SPARE)) is not in the netlist$$" $(METAL_SCAN_BAD)/absent/check.txt
	sed '0,/^spare_/s/^\(spare_[0-9a-z_]*\) .*/\1/' $(METAL_USED) > $(METAL_SCAN_BAD)/unreadable/used_spares.txt
	! cmp -s $(METAL_USED) $(METAL_SCAN_BAD)/unreadable/used_spares.txt
	$(call metal_scan_check,$(METAL_SCAN_BAD)/unreadable,$(METAL_NETLIST),$(METAL_SCAN_BAD)/unreadable/used_spares.txt); \
	  test $$? -eq 2
	cat $(METAL_SCAN_BAD)/unreadable/check.txt
	grep -q "^ERROR .*: cannot read 'spare_[0-9a-z_]*', expected INSTANCE CELL USE" $(METAL_SCAN_BAD)/unreadable/check.txt
	@echo "check_scan.py failed on the used spare flop off its chain, the absent instance and the unreadable line, as it must"

# spare cells
# With a list of used spares, a kind whose free spares reach beyond the limit
# is reported and counted in the verdict line, not failed.
METAL_CHECK_SPARES = $(PYTHON) scripts/check_spares.py $(foreach lef,$(PNR_LEFS),--lef $(lef)) \
  $(if $(METAL_SPARE_PLAN),--plan-report $(METAL_SPARE_PLAN))

check-spares-metal:
	test -s $(METAL_DEF)
	test -s $(METAL_USED)
	$(if $(METAL_SPARE_PLAN),test -s $(METAL_SPARE_PLAN))
	mkdir -p $(METAL_SPARE_DIR)
	$(METAL_CHECK_SPARES) --def $(METAL_DEF) --used $(METAL_USED) --map $(METAL_SPARE_DIR)/spare_map.txt \
	  --target check-spares-metal > $(METAL_SPARE_DIR)/check_spares.out \
	  || { cat $(METAL_SPARE_DIR)/check_spares.out; exit 1; }
	cat $(METAL_SPARE_DIR)/check_spares.out

# The check must fail on the list without its first spare, which is then
# used but not listed, on that fault alone, and on a list that claims a
# spare the change leaves tied and one the layout lacks.
METAL_SPARE_BAD = $(METAL_SPARE_DIR)/bad
METAL_UNUSED_SPARE ?= spare_00_nand0 sg13g2_nand2_1

check-spares-metal-bad:
	test -s $(METAL_DEF)
	test -s $(METAL_USED)
	rm -rf $(METAL_SPARE_BAD)
	mkdir -p $(METAL_SPARE_BAD)
	spare=$$(awk '/^spare_/ { print $$1; exit }' $(METAL_USED)); test -n "$$spare" && \
	sed "/^$$spare /d" $(METAL_USED) > $(METAL_SPARE_BAD)/unlisted.txt && \
	! $(METAL_CHECK_SPARES) --def $(METAL_DEF) --used $(METAL_SPARE_BAD)/unlisted.txt \
	  --map $(METAL_SPARE_BAD)/unlisted_map.txt > $(METAL_SPARE_BAD)/unlisted.out && \
	grep "^FAIL" $(METAL_SPARE_BAD)/unlisted.out && \
	grep -q "^FAIL spare $$spare is used (.*) but not in the used list$$" $(METAL_SPARE_BAD)/unlisted.out && \
	test "$$(grep -c '^FAIL' $(METAL_SPARE_BAD)/unlisted.out)" -eq 2
	! grep -q "^$(word 1,$(METAL_UNUSED_SPARE)) " $(METAL_USED)
	{ cat $(METAL_USED); echo "$(METAL_UNUSED_SPARE) claimed but left tied"; \
	  echo "$(METAL_ABSENT_SPARE) not in the layout"; } > $(METAL_SPARE_BAD)/claims.txt
	! $(METAL_CHECK_SPARES) --def $(METAL_DEF) --used $(METAL_SPARE_BAD)/claims.txt \
	  --map $(METAL_SPARE_BAD)/claims_map.txt > $(METAL_SPARE_BAD)/claims.out
	grep "^FAIL" $(METAL_SPARE_BAD)/claims.out
	grep -q "^FAIL .*: listed spare $(word 1,$(METAL_UNUSED_SPARE)) is still wholly tied and open, so not used$$" \
	  $(METAL_SPARE_BAD)/claims.out
	grep -q "^FAIL .*: listed spare $(word 1,$(METAL_ABSENT_SPARE)) is no spare cell or tie of the layout$$" \
	  $(METAL_SPARE_BAD)/claims.out
	@echo "the spare check failed on the used spare left off the list and on the unused and absent spares listed, as it must"
