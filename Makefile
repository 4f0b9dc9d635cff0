# pwlc build entry points

.DEFAULT_GOAL := help
CLEAN_TARGETS :=

include $(sort $(wildcard tools/*.mk))

.PHONY: help clean
help:
	@echo "targets: synth place ci-flow check-floorplan picture clean"

clean: $(CLEAN_TARGETS)
