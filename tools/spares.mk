# spare cells of a layout: reach, ties, keep-outs and the nets near each cluster

SPARE_CHECK_DEF ?= $(SPARE_LAYOUT)/pwlc.def
SPARE_CHECK_PLAN ?= $(dir $(SPARE_CHECK_DEF))plan_report.txt
SPARE_CHECK_DIR = $(SPARE_DIR)/checks/spares
SPARE_RUN ?=
SPARE_CHECK_TARGET := check-spares
CHECK_SPARES = $(PYTHON) scripts/check_spares.py $(foreach lef,$(PNR_LEFS),--lef $(lef)) \
  $(if $(SPARE_CHECK_PLAN),--plan-report $(SPARE_CHECK_PLAN))

.PHONY: check-spares check-spares-bad spare-map-commit clean-spare-checks

# A layout without a plan report beside it is checked with SPARE_CHECK_PLAN=
# empty, and its clusters' regions are then told by geometry.
check-spares:
	test -s $(SPARE_CHECK_DEF)
	$(if $(SPARE_CHECK_PLAN),test -s $(SPARE_CHECK_PLAN))
	mkdir -p $(SPARE_CHECK_DIR)
	$(CHECK_SPARES) --def $(SPARE_CHECK_DEF) --map $(SPARE_CHECK_DIR)/spare_map.txt --target $(SPARE_CHECK_TARGET) \
	  $(if $(SPARE_RUN),--run "$(SPARE_RUN)") > $(SPARE_CHECK_DIR)/check_spares.out \
	  || { cat $(SPARE_CHECK_DIR)/check_spares.out; exit 1; }
	cat $(SPARE_CHECK_DIR)/check_spares.out

# the record in runs/, named after its layout: make spare-map-commit SPARE_RUN="spare layout of release 1.4, commit f9b2388"
SPARE_MAP_RECORD := runs/spare/spare_map.txt
spare-map-commit: check-spares
	mkdir -p $(dir $(SPARE_MAP_RECORD))
	cp $(SPARE_CHECK_DIR)/spare_map.txt $(SPARE_MAP_RECORD)
	head -n 1 $(SPARE_MAP_RECORD)

# The check must fail on the layout without the cluster that serves the most
# cells alone, and on a spare output put on a net of the function.
SPARE_CHECK_BAD = $(SPARE_CHECK_DIR)/bad
SPARE_BAD_CLUSTER ?= spare_19
SPARE_BAD_OUTPUT ?= spare_19_nand0/Y
SPARE_BAD_NET ?= u_reset.core_reset

check-spares-bad:
	test -s $(SPARE_CHECK_DEF)
	mkdir -p $(SPARE_CHECK_BAD)
	$(PYTHON) tests/cases/spoil_spares.py drop-cluster $(SPARE_CHECK_DEF) $(SPARE_CHECK_BAD)/no_cluster.def \
	  --cluster $(SPARE_BAD_CLUSTER)
	! $(CHECK_SPARES) --def $(SPARE_CHECK_BAD)/no_cluster.def --map $(SPARE_CHECK_BAD)/no_cluster_map.txt \
	  > $(SPARE_CHECK_BAD)/no_cluster.out
	grep "^FAIL" $(SPARE_CHECK_BAD)/no_cluster.out
	grep -q "^FAIL reach of xor spares: .* above 200 um" $(SPARE_CHECK_BAD)/no_cluster.out
	$(if $(SPARE_CHECK_PLAN),grep -q "^FAIL cluster $(SPARE_BAD_CLUSTER) of the plan report is not in the layout$$" \
	  $(SPARE_CHECK_BAD)/no_cluster.out)
	$(PYTHON) tests/cases/spoil_spares.py connect-output $(SPARE_CHECK_DEF) $(SPARE_CHECK_BAD)/connected_output.def \
	  --pin $(SPARE_BAD_OUTPUT) --net $(SPARE_BAD_NET)
	! $(CHECK_SPARES) --def $(SPARE_CHECK_BAD)/connected_output.def --map $(SPARE_CHECK_BAD)/connected_output_map.txt \
	  > $(SPARE_CHECK_BAD)/connected_output.out
	grep "^FAIL" $(SPARE_CHECK_BAD)/connected_output.out
	grep -q "^FAIL spare output $(SPARE_BAD_OUTPUT) is on net $(SPARE_BAD_NET)$$" $(SPARE_CHECK_BAD)/connected_output.out
	rm -f $(SPARE_CHECK_BAD)/no_cluster.def $(SPARE_CHECK_BAD)/connected_output.def
	@echo "the spare check failed on the layout without $(SPARE_BAD_CLUSTER) and on $(SPARE_BAD_OUTPUT) put on a net, as it must"

clean-spare-checks:
	rm -rf $(SPARE_CHECK_DIR)

CLEAN_TARGETS += clean-spare-checks
