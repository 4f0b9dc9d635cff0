# Timing repair on extracted wires after detailed routing

# Global routing's estimate showed hold into the SRAM address pins met by the
# 0.1 ns margin, yet extraction at the fast corner read a miss of 18 ps. The
# router's own post-route repair times extracted wires, repairs hold with a
# margin and routes what it changed.
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES)]
