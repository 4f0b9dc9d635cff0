# Liberty timing views of the routed block at three corners with laypnr, and their check against flat timing in OpenROAD

LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
PYTHON ?= python3
LIBERTY_THREADS ?= 4

# laypnr and openroad are given real paths, as in tools/pnr.mk. Targets keep the link.
LIBERTY_BUILD := $(if $(realpath build),$(realpath build),$(CURDIR)/build)
liberty_real = $(if $(filter build/%,$(1)),$(LIBERTY_BUILD)/$(patsubst build/%,%,$(1)),$(abspath $(1)))

# Another layout's views follow LIBERTY_DIR, LIBERTY_DEF and LIBERTY_COMMIT_DIR (tools/eco.mk).
LIBERTY_DIR := build/handoff
LIBERTY_COMMIT_DIR := handoff
LIBERTY_WORK := $(LIBERTY_DIR)/liberty
LIBERTY_SPEF_DIR := $(LIBERTY_DIR)/spef
LIBERTY_DEF ?= build/pnr/final/pwlc.def
LIBERTY_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LIBERTY_CORNERS := slow typ fast
LIBERTY_SPEFS := $(LIBERTY_CORNERS:%=$(LIBERTY_SPEF_DIR)/pwlc_%.spef)
LIBERTY_LIBS := $(LIBERTY_CORNERS:%=$(LIBERTY_DIR)/pwlc_%.lib)
LIBERTY_SDC := $(LIBERTY_WORK)/pwlc_view.sdc
LIBERTY_SESSION := scripts/liberty_session.tcl
# the view constraints come from $(HANDOFF_SDC_STEM)_func.sdc, as in tools/handoff.mk
HANDOFF_SDC_STEM ?= constraints/pwlc

# one session's inputs: $(1) corner
liberty_env = VIEW_CORNER=$(1) VIEW_DEF=$(realpath $(LIBERTY_DEF)) VIEW_SPEF=$(call liberty_real,$(LIBERTY_SPEF_DIR))/pwlc_$(1).spef \
  VIEW_SDC=$(call liberty_real,$(LIBERTY_SDC))

.PHONY: handoff-liberty handoff-liberty-commit check-liberty check-liberty-bad clean-liberty

handoff-liberty: $(LIBERTY_LIBS)

handoff-liberty-commit: $(LIBERTY_LIBS)
	mkdir -p $(LIBERTY_COMMIT_DIR)
	cp $^ $(LIBERTY_COMMIT_DIR)/

# parasitics
# One extraction with the kit's rules and sign-off's via resistances serves all three corners.
$(LIBERTY_SPEFS) &: $(LIBERTY_DEF) scripts/liberty_extract.tcl
	mkdir -p $(LIBERTY_SPEF_DIR) $(LIBERTY_WORK)
	VIEW_DEF=$(realpath $(LIBERTY_DEF)) VIEW_RULES=$(LIBERTY_RULES) VIEW_SPEF_DIR=$(call liberty_real,$(LIBERTY_SPEF_DIR)) \
	  $(OPENROAD) -no_init -no_splash -threads $(LIBERTY_THREADS) -exit scripts/liberty_extract.tcl \
	  > $(LIBERTY_WORK)/extract.log 2>&1 || { tail -n 20 $(LIBERTY_WORK)/extract.log; exit 1; }
	grep "^VIEW" $(LIBERTY_WORK)/extract.log
	grep -q "^VIEW parasitics written" $(LIBERTY_WORK)/extract.log

# view constraints: no driving cell on the clock ports, scan_en free
$(LIBERTY_SDC): $(HANDOFF_SDC_STEM)_func.sdc scripts/liberty_view_sdc.py
	$(PYTHON) scripts/liberty_view_sdc.py $< $@

# One corner a session. With several corners loaded, every view takes the
# slow corner's clock to output, which would hide hold misses at the top.
$(LIBERTY_DIR)/pwlc_%.lib: $(LIBERTY_SPEF_DIR)/pwlc_%.spef $(LIBERTY_SDC) $(LIBERTY_DEF) scripts/liberty_model.tcl \
  $(LIBERTY_SESSION) scripts/liberty_finish.py
	rm -f $(LIBERTY_WORK)/pwlc_$*.raw.lib
	$(call liberty_env,$*) VIEW_LIB=$(call liberty_real,$(LIBERTY_WORK))/pwlc_$*.raw.lib \
	  $(LAYPNR) -threads $(LIBERTY_THREADS) -exit scripts/liberty_model.tcl > $(LIBERTY_WORK)/model_$*.log 2>&1 \
	  || { tail -n 20 $(LIBERTY_WORK)/model_$*.log; exit 1; }
	grep "^VIEW\|WARNING" $(LIBERTY_WORK)/model_$*.log
	grep -q "^VIEW model written for $*" $(LIBERTY_WORK)/model_$*.log
	$(PYTHON) scripts/liberty_finish.py $(LIBERTY_WORK)/pwlc_$*.raw.lib $@ --corner $* --def $(LIBERTY_DEF)

# flat timing
$(LIBERTY_WORK)/flat_%.csv: $(LIBERTY_SPEF_DIR)/pwlc_%.spef $(LIBERTY_SDC) $(LIBERTY_DEF) scripts/liberty_flat.tcl \
  $(LIBERTY_SESSION)
	$(call liberty_env,$*) VIEW_RECORD=$(call liberty_real,$(LIBERTY_WORK))/flat_$*.csv \
	  $(OPENROAD) -no_init -no_splash -threads $(LIBERTY_THREADS) -exit scripts/liberty_flat.tcl \
	  > $(LIBERTY_WORK)/flat_$*.log 2>&1 || { tail -n 20 $(LIBERTY_WORK)/flat_$*.log; exit 1; }
	grep "^VIEW" $(LIBERTY_WORK)/flat_$*.log
	grep -q "^VIEW flat timing recorded for $*" $(LIBERTY_WORK)/flat_$*.log

# model against flat timing at the slow and fast corners
LIBERTY_MODELS ?= $(LIBERTY_DIR)
LIBERTY_CHECK_CORNERS := slow fast
LIBERTY_CHECK = $(PYTHON) scripts/check_liberty.py --sdc $(LIBERTY_SDC)

check-liberty: $(LIBERTY_CHECK_CORNERS:%=$(LIBERTY_MODELS)/pwlc_%.lib) $(LIBERTY_CHECK_CORNERS:%=$(LIBERTY_WORK)/flat_%.csv)
	$(LIBERTY_CHECK) $(foreach corner,$(LIBERTY_CHECK_CORNERS),--corner $(corner) $(LIBERTY_MODELS)/pwlc_$(corner).lib \
	  $(LIBERTY_WORK)/flat_$(corner).csv) --table $(LIBERTY_WORK)/check_liberty.csv

# The bad model holds lane2_data[5] 100 ps longer after fclk2 at the fast
# corner. The check must fail on that arc alone, with exit code 1.
LIBERTY_BAD := $(LIBERTY_WORK)/bad
check-liberty-bad: $(LIBERTY_CHECK_CORNERS:%=$(LIBERTY_DIR)/pwlc_%.lib) $(LIBERTY_CHECK_CORNERS:%=$(LIBERTY_WORK)/flat_%.csv)
	rm -rf $(LIBERTY_BAD)
	mkdir -p $(LIBERTY_BAD)
	$(PYTHON) tests/cases/shift_liberty_arc.py $(LIBERTY_DIR)/pwlc_fast.lib $(LIBERTY_BAD)/pwlc_fast.lib \
	  --pin 'lane2_data[5]' --related fclk2 --type hold_rising --shift 0.100
	status=0; $(LIBERTY_CHECK) --corner slow $(LIBERTY_DIR)/pwlc_slow.lib $(LIBERTY_WORK)/flat_slow.csv \
	  --corner fast $(LIBERTY_BAD)/pwlc_fast.lib $(LIBERTY_WORK)/flat_fast.csv > $(LIBERTY_BAD)/check.out || status=$$?; \
	  cat $(LIBERTY_BAD)/check.out; test $$status -eq 1
	grep -Eq "^FAIL fast: lane2_data\[5\] hold against fclk2 is .* \(\+(99|100)\.[0-9] ps, tolerance" $(LIBERTY_BAD)/check.out
	! grep "^FAIL" $(LIBERTY_BAD)/check.out | grep -v "^FAIL fast: lane2_data\[5\] hold against fclk2 "
	@echo "the Liberty check failed on the shifted hold arc, as it must"

clean-liberty:
	rm -rf $(LIBERTY_WORK) $(LIBERTY_SPEF_DIR) $(LIBERTY_LIBS)

CLEAN_TARGETS += clean-liberty
