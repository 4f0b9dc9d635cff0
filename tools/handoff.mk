# hand-off views of the final layout for chip integration, with laypnr, OpenROAD and OpenSTA

LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
HANDOFF_THREADS ?= 2

# laypnr is given real paths, as in tools/pnr.mk. Targets keep the link.
HANDOFF_BUILD := $(if $(realpath build),$(realpath build),$(CURDIR)/build)
handoff_real = $(if $(filter build/%,$(1)),$(HANDOFF_BUILD)/$(patsubst build/%,%,$(1)),$(abspath $(1)))

# Another layout gets its own views with HANDOFF_LAYOUT, HANDOFF_DIR and
# HANDOFF_COMMIT_DIR on the command line (tools/eco.mk). HANDOFF_LAYOUT_RULE
# is the target that writes a missing layout file. If it is empty, a missing
# file stops the build.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LAYOUT := build/pnr/final
HANDOFF_LAYOUT_RULE := final
HANDOFF_COMMIT_DIR := handoff
HANDOFF_MODES := func scan
HANDOFF_CORNERS := slow typ fast
HANDOFF_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/pwlc_%.sdc)
HANDOFF_PARASITICS := $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/parasitics/%.spef)
HANDOFF_VIEWS := pwlc.lef pwlc.v pwlc.pg.v $(HANDOFF_MODES:%=pwlc_%.sdc) pwlc.gds pwlc.def
HANDOFF_COMMITTED := pwlc.lef $(HANDOFF_MODES:%=pwlc_%.sdc)
# source constraints of each mode: $(HANDOFF_SDC_STEM)_func.sdc and _scan.sdc
# (another grade's constraints, tools/g160_checks.mk)
HANDOFF_SDC_STEM ?= constraints/pwlc
# mean: each port budget counts from the register nearest the mean clock
# arrival at every corner; corrected: from the register whose distance from
# the mean varies least across the corners, with that distance in the delays
# (scripts/handoff_sdc.tcl)
HANDOFF_REFERENCE ?= mean

.PHONY: handoff handoff-views handoff-lef handoff-netlist handoff-sdc handoff-copies handoff-manifest handoff-commit \
  check-lef check-lef-bad check-handoff-sdc check-handoff-sdc-bad clean-handoff

# The Liberty views and the SPEF come from handoff-liberty (tools/liberty.mk).
# The manifest lists them with ours, and the hand-off is not complete without them.
define handoff_manifest
$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF_DIR) --out $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_VIEWS) \
	  $(patsubst $(HANDOFF_DIR)/%,%,$(wildcard $(HANDOFF_DIR)/*.lib $(HANDOFF_DIR)/spef/*.spef))
endef

handoff: handoff-views handoff-liberty
	$(handoff_manifest)
	@grep -q "\.lib$$" $(HANDOFF_DIR)/MANIFEST.txt || { echo "handoff: no Liberty view in $(HANDOFF_DIR)"; exit 1; }
	@grep -q "\.spef$$" $(HANDOFF_DIR)/MANIFEST.txt || { echo "handoff: no SPEF in $(HANDOFF_DIR)/spef"; exit 1; }

handoff-views: handoff-lef handoff-netlist handoff-sdc handoff-copies

handoff-manifest: handoff-views
	$(handoff_manifest)

handoff-lef: $(HANDOFF_DIR)/pwlc.lef
handoff-netlist: $(HANDOFF_DIR)/pwlc.v $(HANDOFF_DIR)/pwlc.pg.v
handoff-sdc: $(HANDOFF_SDCS)
handoff-copies: $(HANDOFF_DIR)/pwlc.gds $(HANDOFF_DIR)/pwlc.def

# the committed text views
handoff-commit: $(HANDOFF_COMMITTED:%=$(HANDOFF_DIR)/%)
	mkdir -p $(HANDOFF_COMMIT_DIR)
	cp $^ $(HANDOFF_COMMIT_DIR)/

# final layout
# Only a missing file calls the layout flow. Its stages are tracked by date,
# so calling it on every hand-off could redo the layout after a checkout.
$(HANDOFF_LAYOUT)/%.odb $(HANDOFF_LAYOUT)/%.def $(HANDOFF_LAYOUT)/%.sdc $(HANDOFF_LAYOUT)/%.gds:
	$(if $(HANDOFF_LAYOUT_RULE),$(MAKE) --no-print-directory $(HANDOFF_LAYOUT_RULE),@echo "no layout file $@"; exit 1)

# abstract and netlists
$(HANDOFF_WORK)/raw.lef $(HANDOFF_DIR)/pwlc.v $(HANDOFF_DIR)/pwlc.pg.v &: $(HANDOFF_LAYOUT)/pwlc.odb scripts/handoff_layout.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$(realpath $(HANDOFF_LAYOUT)/pwlc.odb) HANDOFF_RAW_LEF=$(call handoff_real,$(HANDOFF_WORK))/raw.lef \
	  HANDOFF_NETLIST=$(call handoff_real,$(HANDOFF_WORK))/pwlc.v HANDOFF_PG_NETLIST=$(call handoff_real,$(HANDOFF_WORK))/pwlc.pg.v \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/layout.log; exit 1; }
	grep "^HANDOFF" $(HANDOFF_WORK)/layout.log
	grep -q "^HANDOFF abstract and netlists written" $(HANDOFF_WORK)/layout.log
	mv $(HANDOFF_WORK)/pwlc.v $(HANDOFF_WORK)/pwlc.pg.v $(HANDOFF_DIR)/

# The router's abstract blocks the keep-out too, gives clock pins USE SIGNAL
# and blocks TopMetal2, so the script mends these three.
$(HANDOFF_DIR)/pwlc.lef: $(HANDOFF_WORK)/raw.lef $(HANDOFF_LAYOUT)/pwlc.def $(HANDOFF_LAYOUT)/pwlc.sdc scripts/handoff_lef.py
	$(PYTHON) scripts/handoff_lef.py --raw $< --def $(HANDOFF_LAYOUT)/pwlc.def --sdc $(HANDOFF_LAYOUT)/pwlc.sdc \
	  --free-layer TopMetal2 --out $@.new
	mv $@.new $@

# constraints
# Port budgets are resolved on parasitics extracted as sign-off extracts them.
$(HANDOFF_PARASITICS) &: $(HANDOFF_LAYOUT)/pwlc.def scripts/handoff_parasitics.tcl
	mkdir -p $(HANDOFF_WORK)/parasitics
	HANDOFF_DEF=$(HANDOFF_LAYOUT)/pwlc.def HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF_DIR=$(HANDOFF_WORK)/parasitics \
	  $(OPENROAD) -threads $(HANDOFF_THREADS) -exit scripts/handoff_parasitics.tcl > $(HANDOFF_WORK)/parasitics.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/parasitics.log; exit 1; }
	grep "^HANDOFF" $(HANDOFF_WORK)/parasitics.log
	grep -q "^HANDOFF parasitics written" $(HANDOFF_WORK)/parasitics.log

$(HANDOFF_DIR)/pwlc_%.sdc: $(HANDOFF_SDC_STEM)_%.sdc $(HANDOFF_PARASITICS) $(HANDOFF_LAYOUT)/pwlc.def scripts/handoff_sdc.tcl
	HANDOFF_DEF=$(HANDOFF_LAYOUT)/pwlc.def HANDOFF_SPEF_DIR=$(HANDOFF_WORK)/parasitics HANDOFF_MODE=$* \
	  HANDOFF_SDC_IN=$< HANDOFF_SDC_OUT=$(abspath $@).new HANDOFF_ROOT=$(CURDIR) HANDOFF_REFERENCE=$(HANDOFF_REFERENCE) \
	  $(OPENROAD) -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	grep "^HANDOFF" $(HANDOFF_WORK)/sdc_$*.log
	grep -q "^HANDOFF $* constraints written" $(HANDOFF_WORK)/sdc_$*.log
	! grep -i "warning" $(HANDOFF_WORK)/sdc_$*.log
	mv $@.new $@

# GDS and DEF
$(HANDOFF_DIR)/pwlc.gds $(HANDOFF_DIR)/pwlc.def: $(HANDOFF_DIR)/%: $(HANDOFF_LAYOUT)/%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@.new
	mv $@.new $@

# LEF check
HANDOFF_CHECK_LEF ?= $(HANDOFF_DIR)/pwlc.lef
CHECK_LEF_RUN = $(PYTHON) scripts/check_lef.py --def $(HANDOFF_LAYOUT)/pwlc.def --keepout 0 0 200 200 \
  --blocked-layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --free-layers TopMetal2 --supply-layer TopMetal1

check-lef: $(HANDOFF_CHECK_LEF) $(HANDOFF_LAYOUT)/pwlc.def
	$(CHECK_LEF_RUN) --lef $(HANDOFF_CHECK_LEF)

# The check must fail on each spoiled copy of the abstract, for the fault
# planted there, and on a missing file.
HANDOFF_LEF_BAD := $(HANDOFF_WORK)/lef_bad
check-lef-bad: $(HANDOFF_DIR)/pwlc.lef $(HANDOFF_LAYOUT)/pwlc.def
	rm -rf $(HANDOFF_LEF_BAD)
	mkdir -p $(HANDOFF_LEF_BAD)
	$(PYTHON) tests/cases/bad_lef.py $(HANDOFF_DIR)/pwlc.lef $(HANDOFF_LEF_BAD)
	status=0; $(CHECK_LEF_RUN) --lef $(HANDOFF_LEF_BAD)/bad.lef > $(HANDOFF_LEF_BAD)/bad.out || status=$$?; cat $(HANDOFF_LEF_BAD)/bad.out; \
	  test $$status -eq 1
	grep -q "^FAIL a comment holds a date or a path: # from /var/cache" $(HANDOFF_LEF_BAD)/bad.out
	grep -q "^FAIL pin lane0_data\[0\] shapes differ: the LEF has Metal3 " $(HANDOFF_LEF_BAD)/bad.out
	grep -q "^FAIL pin ring_clk has USE SIGNAL, expected CLOCK" $(HANDOFF_LEF_BAD)/bad.out
	grep -q "^FAIL supply pin VSS has a shape on TopMetal2, not TopMetal1" $(HANDOFF_LEF_BAD)/bad.out
	grep -q "^FAIL obstruction on Metal2 at (0 0 200 200) reaches into the keep-out" $(HANDOFF_LEF_BAD)/bad.out
	grep -q "^FAIL obstruction on TopMetal2, which is left to the chip" $(HANDOFF_LEF_BAD)/bad.out
	status=0; $(CHECK_LEF_RUN) --lef $(HANDOFF_LEF_BAD)/unparsed.lef > $(HANDOFF_LEF_BAD)/unparsed.out || status=$$?; \
	  cat $(HANDOFF_LEF_BAD)/unparsed.out; test $$status -eq 2
	grep -q "^ERROR unparsed line [0-9]* of the LEF: PROPERTY keepout_checked TRUE ;" $(HANDOFF_LEF_BAD)/unparsed.out
	status=0; $(CHECK_LEF_RUN) --lef $(HANDOFF_LEF_BAD)/no_obs.lef > $(HANDOFF_LEF_BAD)/no_obs.out || status=$$?; \
	  cat $(HANDOFF_LEF_BAD)/no_obs.out; test $$status -eq 2
	grep -q "^ERROR the LEF has no OBS section" $(HANDOFF_LEF_BAD)/no_obs.out
	status=0; $(CHECK_LEF_RUN) --lef $(HANDOFF_LEF_BAD)/missing.lef > $(HANDOFF_LEF_BAD)/missing.out || status=$$?; \
	  cat $(HANDOFF_LEF_BAD)/missing.out; test $$status -eq 2
	grep -q "^ERROR cannot read the LEF $(HANDOFF_LEF_BAD)/missing.lef" $(HANDOFF_LEF_BAD)/missing.out
	@echo "check_lef.py failed on the spoiled abstracts and the missing file, as it must"

# constraints check
# Each mode is timed under the source constraints, by openroad on the DEF,
# and under the hand-off constraints, by sta on the hand-off netlist. One
# corner a session is how sign-off times. There the source picks the
# reference register at that corner alone, and the hand-off one register for
# all three, so the slacks may differ by the few picoseconds between the two
# registers' arrivals, and 5 ps is allowed. With all three corners in one
# session both pick the same register, and the slacks must be equal. A
# corrected reference is another register than the source's in that session,
# so there the hand-off constraints must instead time all three corners in
# one session exactly as they time each alone.
HANDOFF_SDC_CHECK := $(HANDOFF_WORK)/sdc_check
HANDOFF_SDC_SINGLE := $(foreach mode,$(HANDOFF_MODES),$(foreach session,$(HANDOFF_CORNERS),$(mode)_$(session)))
HANDOFF_SDC_JOINT := $(HANDOFF_MODES:%=%_all)
HANDOFF_SDC_LOGS := $(HANDOFF_SDC_SINGLE:%=$(HANDOFF_SDC_CHECK)/%_source.log) \
  $(HANDOFF_SDC_SINGLE:%=$(HANDOFF_SDC_CHECK)/%_handoff.log) $(HANDOFF_SDC_JOINT:%=$(HANDOFF_SDC_CHECK)/%_handoff.log) \
  $(if $(filter mean,$(HANDOFF_REFERENCE)),$(HANDOFF_SDC_JOINT:%=$(HANDOFF_SDC_CHECK)/%_source.log))
HANDOFF_SDC_JOINT_CHECK := $(if $(filter mean,$(HANDOFF_REFERENCE)),--joint,--joint-self)
HANDOFF_SDC_TOLERANCE := 0.005
handoff_check_env = CHECK_CORNERS="$(if $(filter all,$(1)),$(HANDOFF_CORNERS),$(1))" \
  CHECK_SPEF_DIR=$(HANDOFF_WORK)/parasitics CHECK_ROOT=$(CURDIR)
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_session = $(word 2,$(subst _, ,$(1)))

check-handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_DIR)/pwlc.v $(HANDOFF_PARASITICS)
	mkdir -p $(HANDOFF_SDC_CHECK)
	$(MAKE) --no-print-directory -j2 $(HANDOFF_SDC_LOGS)
	$(PYTHON) scripts/handoff_sdc_compare.py --logs $(HANDOFF_SDC_CHECK) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) $(HANDOFF_SDC_JOINT_CHECK) --single-tolerance $(HANDOFF_SDC_TOLERANCE)

$(HANDOFF_SDC_CHECK)/%_source.log: $(HANDOFF_PARASITICS) $(HANDOFF_LAYOUT)/pwlc.def \
  $(HANDOFF_MODES:%=$(HANDOFF_SDC_STEM)_%.sdc) scripts/handoff_sdc_check.tcl
	mkdir -p $(@D)
	$(call handoff_check_env,$(call handoff_session,$*)) CHECK_SIDE=source \
	  CHECK_SDC=$(HANDOFF_SDC_STEM)_$(call handoff_mode,$*).sdc CHECK_DEF=$(HANDOFF_LAYOUT)/pwlc.def \
	  $(OPENROAD) -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc_check.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_SDC_CHECK)/%_handoff.log: $(HANDOFF_SDCS) $(HANDOFF_DIR)/pwlc.v $(HANDOFF_PARASITICS) scripts/handoff_sdc_check.tcl
	mkdir -p $(@D)
	$(call handoff_check_env,$(call handoff_session,$*)) CHECK_SIDE=handoff \
	  CHECK_SDC=$(HANDOFF_DIR)/pwlc_$(call handoff_mode,$*).sdc CHECK_NETLIST=$(HANDOFF_DIR)/pwlc.v \
	  $(STA) -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc_check.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

# The comparison must fail on hand-off constraints that give every output
# 1 ns less budget and load a port that does not exist.
HANDOFF_SDC_BAD := $(HANDOFF_WORK)/sdc_check_bad
# The spoiled output delay moves the worst setup slack of a layout whose
# worst path ends at an output; HANDOFF_SDC_BAD_WORST empty leaves that out.
HANDOFF_SDC_BAD_WORST ?= yes
check-handoff-sdc-bad: $(HANDOFF_SDC_CHECK)/func_slow_source.log $(HANDOFF_DIR)/pwlc_func.sdc $(HANDOFF_DIR)/pwlc.v \
  $(if $(filter corrected,$(HANDOFF_REFERENCE)),$(filter $(HANDOFF_SDC_CHECK)/func_%,$(HANDOFF_SDC_LOGS)))
	rm -rf $(HANDOFF_SDC_BAD)
	mkdir -p $(HANDOFF_SDC_BAD)
	$(PYTHON) tests/cases/bad_handoff_sdc.py $(HANDOFF_DIR)/pwlc_func.sdc $(HANDOFF_SDC_BAD)/pwlc_func.sdc
	cp $(HANDOFF_SDC_CHECK)/func_slow_source.log $(HANDOFF_SDC_BAD)/
	$(call handoff_check_env,slow) CHECK_SIDE=handoff CHECK_SDC=$(HANDOFF_SDC_BAD)/pwlc_func.sdc \
	  CHECK_NETLIST=$(HANDOFF_DIR)/pwlc.v $(STA) -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc_check.tcl \
	  > $(HANDOFF_SDC_BAD)/func_slow_handoff.log 2>&1
	status=0; $(PYTHON) scripts/handoff_sdc_compare.py --logs $(HANDOFF_SDC_BAD) --modes func --corners slow \
	  --single-tolerance $(HANDOFF_SDC_TOLERANCE) > $(HANDOFF_SDC_BAD)/compare.out || status=$$?; \
	  cat $(HANDOFF_SDC_BAD)/compare.out; test $$status -eq 1
	grep -q "^FAIL func slow: the hand-off read warns: .*dec_data4\[0\]" $(HANDOFF_SDC_BAD)/compare.out
	$(if $(HANDOFF_SDC_BAD_WORST),grep -q "^FAIL func slow alone: setup slack .* ns off" $(HANDOFF_SDC_BAD)/compare.out)
	grep -qE "^FAIL func slow alone: setup_to_outputs slack .* -(0\.99[5-9]|1\.00[0-9])[0-9]* ns off" $(HANDOFF_SDC_BAD)/compare.out
	$(if $(filter corrected,$(HANDOFF_REFERENCE)),$(handoff_sdc_self_bad))
	@echo "the constraints comparison failed on the spoiled hand-off constraints, as it must"

# With corrected references, the comparison must also fail on a session of
# all three corners whose slow hold slack differs from the one alone.
define handoff_sdc_self_bad
mkdir -p $(HANDOFF_SDC_BAD)/self
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_CHECK)/func_$(corner)_source.log \
	  $(HANDOFF_SDC_CHECK)/func_$(corner)_handoff.log) $(HANDOFF_SDC_CHECK)/func_all_handoff.log $(HANDOFF_SDC_BAD)/self/
	sed -i 's/^CHECK slow hold .*/CHECK slow hold 9.9999/' $(HANDOFF_SDC_BAD)/self/func_all_handoff.log
	grep -qx "CHECK slow hold 9.9999" $(HANDOFF_SDC_BAD)/self/func_all_handoff.log
	status=0; $(PYTHON) scripts/handoff_sdc_compare.py --logs $(HANDOFF_SDC_BAD)/self --modes func \
	  --corners $(HANDOFF_CORNERS) --joint-self --single-tolerance $(HANDOFF_SDC_TOLERANCE) \
	  > $(HANDOFF_SDC_BAD)/self/compare.out || status=$$?; cat $(HANDOFF_SDC_BAD)/self/compare.out; test $$status -eq 1
	grep -q "^FAIL func slow in one session for all corners: hold slack 9.9999 ns with the hand-off constraints," \
	  $(HANDOFF_SDC_BAD)/self/compare.out
endef

clean-handoff:
	rm -rf $(HANDOFF_WORK) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) MANIFEST.txt)

CLEAN_TARGETS += clean-handoff
