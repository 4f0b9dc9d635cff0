# pwlc build entry points

.DEFAULT_GOAL := help
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
CLEAN_TARGETS :=
ECO_DIR := build/eco
ECO_DESIGN := $(ECO_DIR)/design
METAL_DIR := build/metal
METAL_DESIGN := $(METAL_DIR)/design

include $(sort $(wildcard tools/*.mk))

.PHONY: help clean model-test bench-signoff early-signoff ci
help:
	@echo "targets: ci signoff layout handoff own-checks density-deck eco-design eco-synth eco-layout eco-handoff eco-own-checks eqcheck-eco eco-density-deck spare-density-deck metal-density-deck g160-design g160-synth g160-layout g160-handoff g160-own-checks eqcheck-g160 g160-ci-flow spare-plan-commit check-spare-plan check-spare-plan-bad spare-layout spare-handoff spare-own-checks check-spares metal-design metal-synth metal-layout metal-handoff metal-own-checks lp-design lp-synth lp-layout lp-spare-plan-commit lp-check-spare-plan lp-handoff lp-own-checks lp-pictures lp-density-deck eqcheck-lp lp-ci-flow lp-bank-lockstep lp2-design lp2-synth lp2-layout lp2-spare-plan-commit lp2-check-spare-plan lp2-handoff lp2-own-checks lp2-pictures eqcheck-lp2 lp2-ci-flow lp2-bank-lockstep lp2-lockstep lp2-lockstep-bad lp2-mend-tests lp2-mend-tests-bad lp2-signoff lp2-signoff-peak lp2-signoff-whole lp2-configs power-breakdown operating-power op-designs op-configs op-record model-test bench-signoff synth place cts route final ci-flow check-reset-structure early-signoff check-floorplan cell-counts pin-map picture picture-final clean"

SIGNOFF_CONFIG := signoff/pwlc.toml
SIGNOFF_RAW_CONFIG := signoff/pwlc_raw.toml
SIGNOFF_160_CONFIG := signoff/pwlc_160.toml
SIGNOFF_SPARE_CONFIG := signoff/pwlc_spare.toml
SIGNOFF_METAL_CONFIG := signoff/pwlc_metal.toml
SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage

# reference model's own tests
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# the lock, design, bench, mutant and coverage checks of the sign-off command
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_ONLY) --out build/signoff/ci_function

# the same checks of the raw-output ECO, on the patched copy
.PHONY: bench-signoff-raw
bench-signoff-raw: eco-design
	signoff run $(SIGNOFF_RAW_CONFIG) --only $(SIGNOFF_ONLY) --out build/signoff/ci_function_raw

# the lock and design checks of the 160 MHz grade. Its bench, mutants and
# coverage are those of release 1.2 as long as the grade's RTL is the patched
# copy's, so they run only where the two differ.
.PHONY: bench-signoff-160
bench-signoff-160: eco-design g160-design
	if diff -r -q $(ECO_DESIGN)/rtl $(G160_DESIGN)/rtl; then only=lock,design; else only=$(SIGNOFF_ONLY); fi; \
	  echo "grade checks: $$only"; \
	  signoff run $(SIGNOFF_160_CONFIG) --only $$only --out build/signoff/ci_function_160

# the lock and design checks of release 1.4, whose RTL and bench are release
# 1.2's, so its bench, mutants and coverage are not repeated
.PHONY: bench-signoff-spare
bench-signoff-spare: eco-design
	signoff run $(SIGNOFF_SPARE_CONFIG) --only lock,design --out build/signoff/ci_function_spare

# the lock, design, bench, mutant and coverage checks of the metal-only
# change, on the second patched copy
.PHONY: bench-signoff-metal
bench-signoff-metal: metal-design
	signoff run $(SIGNOFF_METAL_CONFIG) --only $(SIGNOFF_ONLY) --out build/signoff/ci_function_metal

# constraints and taps on the database placed by ci-flow
early-signoff:
	test -s $(PNR_RESULTS)/3_3_place_gp.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_3_place_gp.def --out build/signoff/ci_early

# no core_clk register feeding a macro input may reset asynchronously (second review C2);
# the check must also fail on the planted bad netlist
RESET_LIBS := --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
.PHONY: check-reset-structure
check-reset-structure: build/syn/pwlc.v
	$(PYTHON) scripts/check_reset_structure.py build/syn/pwlc.v $(RESET_LIBS)
	! $(PYTHON) scripts/check_reset_structure.py tests/cases/async_reset_macro.v $(RESET_LIBS) > build/reset_structure_bad.out
	grep -q "FAIL u_bank0.port_b_address\[0\] .* asynchronous reset on rst_n" build/reset_structure_bad.out
	@echo "the reset structure check failed on the planted bad netlist, as it must"

# layout from a clean checkout: synthesis, then the flow to GDS
.PHONY: layout own-checks signoff
layout: synth
	$(MAKE) --no-print-directory final

# the project's own checks of the final layout, then each on its bad input
OWN_CHECKS := check-floorplan-final check-scan scan-sim reset-sim check-utilization lane-timing clock-tree \
  cell-counts check-lef check-handoff-sdc check-liberty \
  check-floorplan-bad check-scan-bad scan-sim-bad reset-sim-bad check-utilization-bad lane-timing-bad clock-tree-bad \
  cell-counts-bad check-lef-bad check-handoff-sdc-bad check-liberty-bad pin-map-bad clock-tree-lead-bad
own-checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every sign-off check and the project's own scripts, for release 1.1, the
# raw-output ECO built on it (release 1.2), the 160 MHz grade (release 1.3),
# the spare cells on release 1.2 (release 1.4), the metal-only change on
# release 1.4 (release 1.5), the low-power respin (release 1.6) and the second
# respin (release 1.7); the verdict is each sign-off run's last line and the
# own checks' counts. The hand-off views and the pin map are built first,
# since sign-off holds the committed copies to them. Release 1.7's own
# configuration takes its power streaming the calibration tone, and two
# partial runs hold its power on cal_edges and over the whole workload run to
# their locked limits.
signoff: layout
	$(MAKE) --no-print-directory handoff pin-map
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/pwlc; status=$$?; \
	$(MAKE) --no-print-directory own-checks; own=$$?; \
	$(MAKE) --no-print-directory eco-synth eco-layout eco-handoff; eco=$$?; \
	$(MAKE) --no-print-directory eqcheck-eco-synth; proof=$$?; \
	signoff run $(SIGNOFF_RAW_CONFIG) --out build/signoff/pwlc_raw; raw=$$?; \
	$(MAKE) --no-print-directory eco-own-checks; raw_own=$$?; \
	$(MAKE) --no-print-directory g160-layout g160-handoff; grade=$$?; \
	$(MAKE) --no-print-directory eqcheck-g160 G160_NETLIST=$(G160_SYN_DIR)/pwlc.v; grade_proof=$$?; \
	signoff run $(SIGNOFF_160_CONFIG) --out build/signoff/pwlc_160; grade_signoff=$$?; \
	$(MAKE) --no-print-directory g160-own-checks; grade_own=$$?; \
	$(MAKE) --no-print-directory spare-layout spare-handoff; spare=$$?; \
	signoff run $(SIGNOFF_SPARE_CONFIG) --out build/signoff/pwlc_spare; spare_signoff=$$?; \
	$(MAKE) --no-print-directory spare-own-checks; spare_own=$$?; \
	$(MAKE) --no-print-directory metal-design metal-synth metal-layout metal-handoff; metal=$$?; \
	signoff run $(SIGNOFF_METAL_CONFIG) --out build/signoff/pwlc_metal; metal_signoff=$$?; \
	$(MAKE) --no-print-directory metal-own-checks; metal_own=$$?; \
	$(MAKE) --no-print-directory lp-design lp-synth lp-layout lp-handoff; lp=$$?; \
	$(MAKE) --no-print-directory eqcheck-lp LP_NETLIST=$(LP_SYN_DIR)/pwlc.v; lp_proof=$$?; \
	signoff run $(LP_SIGNOFF_CONFIG) --out build/signoff/pwlc_lp; lp_signoff=$$?; \
	$(MAKE) --no-print-directory lp-own-checks; lp_own=$$?; \
	$(MAKE) --no-print-directory lp2-design lp2-synth lp2-layout lp2-handoff; lp2=$$?; \
	$(MAKE) --no-print-directory eqcheck-lp2 LP_NETLIST=$(LP2_DIR)/syn/pwlc.v; lp2_proof=$$?; \
	$(MAKE) --no-print-directory lp2-signoff; lp2_signoff=$$?; \
	$(MAKE) --no-print-directory lp2-signoff-peak lp2-signoff-whole; lp2_partial=$$?; \
	$(MAKE) --no-print-directory lp2-own-checks; lp2_own=$$?; \
	echo "release 1.1: sign-off $$status, own checks $$own; ECO: build $$eco, eqcheck $$proof, sign-off $$raw, own checks $$raw_own;" \
	  "160 MHz grade: build $$grade, eqcheck $$grade_proof, sign-off $$grade_signoff, own checks $$grade_own;" \
	  "spare cells: build $$spare, sign-off $$spare_signoff, own checks $$spare_own;" \
	  "metal-only change: build $$metal, sign-off $$metal_signoff, own checks $$metal_own;" \
	  "low-power respin: build $$lp, eqcheck $$lp_proof, sign-off $$lp_signoff, own checks $$lp_own;" \
	  "second respin: build $$lp2, equivalence $$lp2_proof, sign-off $$lp2_signoff, peak and whole runs $$lp2_partial, own checks $$lp2_own"; \
	test $$status -eq 0 && test $$own -eq 0 && test $$eco -eq 0 && test $$proof -eq 0 && test $$raw -eq 0 && test $$raw_own -eq 0 \
	  && test $$grade -eq 0 && test $$grade_proof -eq 0 && test $$grade_signoff -eq 0 && test $$grade_own -eq 0 \
	  && test $$spare -eq 0 && test $$spare_signoff -eq 0 && test $$spare_own -eq 0 \
	  && test $$metal -eq 0 && test $$metal_signoff -eq 0 && test $$metal_own -eq 0 \
	  && test $$lp -eq 0 && test $$lp_proof -eq 0 && test $$lp_signoff -eq 0 && test $$lp_own -eq 0 \
	  && test $$lp2 -eq 0 && test $$lp2_proof -eq 0 && test $$lp2_signoff -eq 0 && test $$lp2_partial -eq 0 && test $$lp2_own -eq 0

# the kit's density deck, which the block's sign-off leaves to the chip's
# (signoff/pwlc.toml, [decks]): the drc check alone, from a copy of the
# configuration with the deck on, into a folder of its own. Run once on the GDS
# of every changed layout and recorded in runs/density_fill.rst; only TM2.c,
# the whole-chip TopMetal2 rule, may fail, so the verdict is SIGNOFF FAIL.
.PHONY: density-deck
density-deck:
	mkdir -p build/signoff
	sed 's/^density = false .*/density = true/' $(SIGNOFF_CONFIG) > build/signoff/pwlc_density.toml
	grep -qx 'density = true' build/signoff/pwlc_density.toml
	signoff run build/signoff/pwlc_density.toml --only drc --out build/signoff/density

# the same deck on the ECO layout's GDS
.PHONY: eco-density-deck
eco-density-deck:
	mkdir -p build/signoff
	sed 's/^density = false .*/density = true/' $(SIGNOFF_RAW_CONFIG) > build/signoff/pwlc_raw_density.toml
	grep -qx 'density = true' build/signoff/pwlc_raw_density.toml
	signoff run build/signoff/pwlc_raw_density.toml --only drc --out build/signoff/raw_density

# the same deck on the GDS of the layout with spare cells
.PHONY: spare-density-deck
spare-density-deck:
	mkdir -p build/signoff
	sed 's/^density = false .*/density = true/' $(SIGNOFF_SPARE_CONFIG) > build/signoff/pwlc_spare_density.toml
	grep -qx 'density = true' build/signoff/pwlc_spare_density.toml
	signoff run build/signoff/pwlc_spare_density.toml --only drc --out build/signoff/spare_density

# the same deck on the GDS of the metal-only change
.PHONY: metal-density-deck
metal-density-deck:
	mkdir -p build/signoff
	sed 's/^density = false .*/density = true/' $(SIGNOFF_METAL_CONFIG) > build/signoff/pwlc_metal_density.toml
	grep -qx 'density = true' build/signoff/pwlc_metal_density.toml
	signoff run build/signoff/pwlc_metal_density.toml --only drc --out build/signoff/metal_density

# the same deck on the GDS of the low-power respin
.PHONY: lp-density-deck
lp-density-deck:
	mkdir -p build/signoff
	sed 's/^density = false .*/density = true/' $(LP_SIGNOFF_CONFIG) > build/signoff/pwlc_lp_density.toml
	grep -qx 'density = true' build/signoff/pwlc_lp_density.toml
	signoff run build/signoff/pwlc_lp_density.toml --only drc --out build/signoff/lp_density

# and on the GDS of the second respin
.PHONY: lp2-density-deck
lp2-density-deck:
	mkdir -p build/signoff
	sed 's/^density = false .*/density = true/' $(LP2_SIGNOFF_CONFIG) > build/signoff/pwlc_lp2_density.toml
	grep -qx 'density = true' build/signoff/pwlc_lp2_density.toml
	signoff run build/signoff/pwlc_lp2_density.toml --only drc --out build/signoff/lp2_density

# The grade must drop into release 1.2's place on the chip, so its abstract
# must have 1.2's outline, pins and pin shapes. The check must fail on 1.2's
# abstract with the core_clk pin moved by one track.
.PHONY: g160-compare-lef g160-compare-lef-bad
g160-compare-lef:
	$(PYTHON) scripts/compare_lef.py handoff/raw/pwlc.lef $(G160_HANDOFF)/pwlc.lef

g160-compare-lef-bad:
	mkdir -p $(G160_CHECKS)
	sed 's/RECT  413.18 2142 413.38 2142.72 ;/RECT  413.66 2142 413.86 2142.72 ;/' handoff/raw/pwlc.lef > $(G160_CHECKS)/moved_pin.lef
	! cmp -s handoff/raw/pwlc.lef $(G160_CHECKS)/moved_pin.lef
	! $(PYTHON) scripts/compare_lef.py handoff/raw/pwlc.lef $(G160_CHECKS)/moved_pin.lef > $(G160_CHECKS)/compare_lef_bad.out
	cat $(G160_CHECKS)/compare_lef_bad.out
	grep -q "^DIFFERS pin core_clk differs" $(G160_CHECKS)/compare_lef_bad.out
	test "$$(grep -c '^DIFFERS' $(G160_CHECKS)/compare_lef_bad.out)" -eq 1
	@echo "the abstract comparison broke on the moved core_clk pin, as it must"

# The raw-output ECO works on a copy of the frozen RTL, bench and design
# file, with the patches in eco/ applied; rtl/ and tb/ stay as released. The
# copy is made in a scratch folder and only changed files are moved in, so
# that later stages see new dates only where the content changed.
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/*/*) $(ECO_PATCHES)

.PHONY: eco-design
eco-design: $(ECO_DESIGN)/design.json

$(ECO_DESIGN)/design.json: $(ECO_SOURCES)
	rm -rf $(ECO_DIR)/scratch
	mkdir -p $(ECO_DIR)/scratch
	cp -r rtl tb design.json $(ECO_DIR)/scratch/
	for file in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_DIR)/scratch < $$file || exit 1; done
	! find $(ECO_DIR)/scratch -name "*.rej" -o -name "*.orig" | grep .
	sed -i 's#"rtl/#"$(ECO_DESIGN)/rtl/#; s#"tb/#"$(ECO_DESIGN)/tb/#' $(ECO_DIR)/scratch/design.json
	mkdir -p $(ECO_DESIGN)
	rsync -rc --delete $(ECO_DIR)/scratch/ $(ECO_DESIGN)/
	rm -rf $(ECO_DIR)/scratch
	touch $@

# Release 1.5 works on a second copy, with the metal-only change's patches
# applied after release 1.2's.
METAL_PATCHES := $(ECO_PATCHES) eco/metal_rtl.patch $(wildcard eco/metal_bench.patch)
METAL_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/*/*) $(METAL_PATCHES)

.PHONY: metal-design
metal-design: $(METAL_DESIGN)/design.json

$(METAL_DESIGN)/design.json: $(METAL_SOURCES)
	rm -rf $(METAL_DIR)/scratch
	mkdir -p $(METAL_DIR)/scratch
	cp -r rtl tb design.json $(METAL_DIR)/scratch/
	for file in $(METAL_PATCHES); do patch -p1 -s -N -d $(METAL_DIR)/scratch < $$file || exit 1; done
	! find $(METAL_DIR)/scratch -name "*.rej" -o -name "*.orig" | grep .
	sed -i 's#"rtl/#"$(METAL_DESIGN)/rtl/#; s#"tb/#"$(METAL_DESIGN)/tb/#' $(METAL_DIR)/scratch/design.json
	mkdir -p $(METAL_DESIGN)
	rsync -rc --delete $(METAL_DIR)/scratch/ $(METAL_DESIGN)/
	rm -rf $(METAL_DIR)/scratch
	touch $@

# every CI step in turn; a failed step fails the whole run, after the others have run
CI_STEPS := model-test bench-signoff bench-signoff-raw ci-flow check-reset-structure check-utilization-bad pin-map-bad equiv-ci \
  early-signoff bench-signoff-160 g160-ci-flow eqcheck-g160 g160-early-signoff bench-signoff-spare bench-signoff-metal \
  bench-signoff-lp lp-bank-lockstep lp-ci-flow eqcheck-lp lp-early-signoff bench-signoff-lp2 lp2-bank-lockstep \
  lp2-ci-flow eqcheck-lp2 lp2-early-signoff signoff-lock op-configs-check op-configs-check-bad bench-signoff-op \
  lp2-configs-check lp2-configs-check-bad lp2-lockstep-ci lp-bank-lockstep-bad lp2-bank-lockstep-bad \
  lp2-mend-tests-bad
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
