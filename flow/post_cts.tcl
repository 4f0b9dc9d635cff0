# Timing repair once the clock tree stands

# Port budgets count from the mean clock arrival at the registers, which the
# constraints read only once the tree is built, so they are read again here.
set ::clock_tree_built 1
read_sdc $::env(PWLC_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
