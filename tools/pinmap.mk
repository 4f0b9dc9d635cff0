# pin map of the final layout for the integration notes

PYTHON ?= python3
PIN_MAP_DEF ?= build/pnr/final/pwlc.def
PIN_MAP_DIR := build/pin_map
PIN_MAP_BAD := $(PIN_MAP_DIR)/bad

.PHONY: pin-map pin-map-commit pin-map-bad clean-pin-map

# The committed copy in doc/ is held to this one by the sign-off's rebuilt check.
pin-map:
	mkdir -p $(PIN_MAP_DIR)
	$(PYTHON) scripts/pin_map.py --def $(PIN_MAP_DEF) --out $(PIN_MAP_DIR)/pin_map.rst

pin-map-commit: pin-map
	cp $(PIN_MAP_DIR)/pin_map.rst doc/pin_map.rst

# The map must be refused for an unplaced pin, a pin without a shape, a
# line it cannot read and a missing DEF, and written for the same DEF
# without the fault. A refused map leaves no file behind.
pin-map-bad:
	rm -rf $(PIN_MAP_BAD)
	mkdir -p $(PIN_MAP_BAD)
	$(PYTHON) tests/cases/write_pin_def.py $(PIN_MAP_BAD)/clean.def --fault none
	$(PYTHON) scripts/pin_map.py --def $(PIN_MAP_BAD)/clean.def --out $(PIN_MAP_BAD)/clean.rst
	grep -q "dec_valid" $(PIN_MAP_BAD)/clean.rst
	for fault in unplaced no-shape unparsed; do \
	  $(PYTHON) tests/cases/write_pin_def.py $(PIN_MAP_BAD)/$$fault.def --fault $$fault || exit 1; \
	  ! $(PYTHON) scripts/pin_map.py --def $(PIN_MAP_BAD)/$$fault.def --out $(PIN_MAP_BAD)/$$fault.rst \
	    2> $(PIN_MAP_BAD)/$$fault.out || exit 1; \
	  cat $(PIN_MAP_BAD)/$$fault.out; \
	  test ! -e $(PIN_MAP_BAD)/$$fault.rst || exit 1; \
	done
	grep -q "FAIL pin dec_valid (line [0-9]*) has no placement" $(PIN_MAP_BAD)/unplaced.out
	grep -q "FAIL pin dec_valid (line [0-9]*) has no shape" $(PIN_MAP_BAD)/no-shape.out
	grep -q "FAIL line [0-9]*: unparsed '+ POLYGON' in pin dec_valid" $(PIN_MAP_BAD)/unparsed.out
	! $(PYTHON) scripts/pin_map.py --def $(PIN_MAP_BAD)/missing.def --out $(PIN_MAP_BAD)/missing.rst \
	  2> $(PIN_MAP_BAD)/missing.out
	cat $(PIN_MAP_BAD)/missing.out
	grep -q "FAIL .*missing.def: no such file" $(PIN_MAP_BAD)/missing.out
	@echo "pin_map.py refused the unplaced pin, the pin without a shape, the unparsed line and the missing DEF, as it must"

clean-pin-map:
	rm -rf $(PIN_MAP_DIR)

CLEAN_TARGETS += clean-pin-map
