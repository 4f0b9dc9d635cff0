# 160 MHz grade of release 1.2: design copy, synthesis at 6.25 ns and the
# release's layout flow in a build folder of its own (build/g160)

G160_DIR := build/g160
G160_DESIGN := $(G160_DIR)/design
G160_SYN_DIR := $(G160_DIR)/syn
G160_SDC := constraints/pwlc_160_func.sdc
G160_PATCHES := $(sort $(wildcard grade160/*.patch))
G160_RTL_FILES = $(sort $(wildcard $(G160_DESIGN)/rtl/*.sv))

# design copy
# The grade starts from the patched copy of release 1.2 and applies its own
# patches: the design file's 6.25 ns clocks and flow settings, and any RTL
# change that a layout run called for. Only changed files are moved in.
.PHONY: g160-design
g160-design: $(G160_DESIGN)/design.json

$(G160_DESIGN)/design.json: $(ECO_DESIGN)/design.json $(G160_PATCHES)
	rm -rf $(G160_DIR)/scratch
	mkdir -p $(G160_DIR)/scratch
	cp -r $(ECO_DESIGN)/rtl $(ECO_DESIGN)/tb $(ECO_DESIGN)/design.json $(G160_DIR)/scratch/
	sed -i 's#"$(ECO_DESIGN)/#"#' $(G160_DIR)/scratch/design.json
	for file in $(G160_PATCHES); do patch -p1 -s -N -d $(G160_DIR)/scratch < $$file || exit 1; done
	! find $(G160_DIR)/scratch -name "*.rej" -o -name "*.orig" | grep .
	sed -i 's#"rtl/#"$(G160_DESIGN)/rtl/#; s#"tb/#"$(G160_DESIGN)/tb/#' $(G160_DIR)/scratch/design.json
	mkdir -p $(G160_DESIGN)
	rsync -rc --delete $(G160_DIR)/scratch/ $(G160_DESIGN)/
	rm -rf $(G160_DIR)/scratch
	touch $@

# synthesis
# The release's script at the grade's period. It retimes nothing, so every
# register of the netlist keeps its RTL name.
.PHONY: g160-synth
g160-synth: $(G160_SYN_DIR)/pwlc.v $(G160_SYN_DIR)/pwlc.sdc

$(G160_SYN_DIR)/pwlc.v: $(G160_DESIGN)/design.json tools/synth.tcl $(G160_SDC)
	mkdir -p $(G160_SYN_DIR)
	$(GATESYN) tools/synth.tcl $(G160_SYN_DIR) $(FRAC_W) $(G160_SDC) $(G160_RTL_FILES) > $(G160_SYN_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(G160_SYN_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(G160_SYN_DIR)/synth.log
	! grep -h "SDC-002" $(G160_SYN_DIR)/synth.log
	cat $(G160_SYN_DIR)/counts.txt

$(G160_SYN_DIR)/pwlc.sdc: $(G160_SDC) $(G160_SYN_DIR)/pwlc.v
	cp $(G160_SDC) $@

# layout
# The release's rules with the grade's folders, netlist, constraints and
# settings. The grade's own hooks sit in flow/g160 and clear the stages
# that they feed when their content changes.
G160_THREADS ?= 4
G160_PNR_WORK = $(PNR_BUILD)/g160/pnr
G160_PNR_VARS = PNR_WORK=$(G160_PNR_WORK) PNR_NETLIST=$(PNR_BUILD)/g160/syn/pwlc.v PNR_SDC=$(PNR_BUILD)/g160/syn/pwlc.sdc \
  PNR_CONFIG=flow/config_160.mk PNR_CONFIG_FILES="flow/config.mk flow/config_160.mk $(wildcard flow/g160/place_*.tcl)" \
  PNR_CTS_EXTRA="$(wildcard flow/g160/cts_*.tcl)" PNR_ROUTE_EXTRA="$(wildcard flow/g160/route_*.tcl)" \
  PNR_THREADS=$(G160_THREADS)

.PHONY: g160-place g160-cts g160-route g160-layout g160-pnr
g160-place g160-cts g160-route: g160-%: g160-synth
	$(MAKE) --no-print-directory $* $(G160_PNR_VARS)

g160-layout: g160-synth
	$(MAKE) --no-print-directory final $(G160_PNR_VARS)

# any layout rule of the release on the grade: make g160-pnr G160_TARGET=picture-final
g160-pnr:
	$(MAKE) --no-print-directory $(G160_TARGET) $(G160_PNR_VARS)
