# pwlc layout settings of the second low-power respin: those of the first, with the changes below

include $(dir $(realpath $(DESIGN_CONFIG)))config_lp.mk

# clock tree
# Sink clusters of up to 12 registers. With 8, the mended netlist's core_clk
# tree drew 13.5 mW against 12.7 mW on the earlier layout, which put the
# streaming power over its limit; with 12 it drew 12.3 mW.
export CTS_ARGS = -sink_clustering_size 12 -max_skew 0.3 -repair_clock_nets
