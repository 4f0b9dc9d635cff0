# Timing repair once the clock tree stands

# Port budgets count from the mean clock arrival at the registers, which the
# constraints read only once the tree is built, so they are read again here.
set ::clock_tree_built 1
read_sdc $::env(PWLC_FLOW_SDC)

# The tree builder may hang clock gates on the pin net beside its root
# buffer, past the fanout limit of 8. Such a net gets one buffer ahead of
# all its loads.
foreach clock {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk} {
  set net [get_nets -of_objects [get_ports $clock]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if { [llength $loads] > 8 } {
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name ${clock}_pin_buffer -net_name ${clock}_pin_net
    set_dont_touch [get_cells ${clock}_pin_buffer*]
    utl::info FLW 941 "Clock pin $clock drove [llength $loads] loads; one buffer now drives them."
  }
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
