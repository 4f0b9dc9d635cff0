# raw-output ECO: synthesis of the patched copy by the frozen script, and the
# equivalence of the edited netlist

ECO_SYN_DIR := build/eco/syn
ECO_RTL_FILES = $(sort $(wildcard $(ECO_DESIGN)/rtl/*.sv))

.PHONY: eco-synth
eco-synth: $(ECO_SYN_DIR)/pwlc.v

# The copy is synthesized exactly as release 1.1 was: same script, constraints
# and FRAC_W. Its netlist is the reference of the equivalence checks.
$(ECO_SYN_DIR)/pwlc.v: $(ECO_DESIGN)/design.json tools/synth.tcl $(SYN_SDC)
	mkdir -p $(ECO_SYN_DIR)
	$(GATESYN) tools/synth.tcl $(ECO_SYN_DIR) $(FRAC_W) $(SYN_SDC) $(ECO_RTL_FILES) > $(ECO_SYN_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYN_DIR)/synth.log; exit 1; }
	! grep -h "SDC-002" $(ECO_SYN_DIR)/synth.log
	cat $(ECO_SYN_DIR)/counts.txt
