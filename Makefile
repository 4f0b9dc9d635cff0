# pwlc build entry points

.DEFAULT_GOAL := help
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
CLEAN_TARGETS :=

include $(sort $(wildcard tools/*.mk))

.PHONY: help clean model-test bench-signoff early-signoff ci
help:
	@echo "targets: ci model-test bench-signoff synth place ci-flow early-signoff check-floorplan picture clean"

SIGNOFF_CONFIG := signoff/pwlc.toml
SIGNOFF_ONLY ?= lock,design,bench,mutants

# reference model's own tests
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# the lock, design, bench and mutant checks of the sign-off command
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_ONLY) --out build/signoff/ci_function

# constraints and taps on the database placed by ci-flow
early-signoff:
	test -s $(PNR_RESULTS)/3_3_place_gp.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_3_place_gp.def --out build/signoff/ci_early

# every CI step in turn; a failed step fails the whole run, after the others have run
CI_STEPS := model-test bench-signoff ci-flow equiv-ci early-signoff
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean: $(CLEAN_TARGETS)
