# Timing repair once the clock tree stands, 160 MHz grade

# On the grade's tree the builder hung ten loads on fclk1's pin net, and the
# release's hook puts one buffer ahead of them all, which leaves that buffer
# over the fanout limit of 8 (run g160_route1). Here such loads are split by
# position into groups of at most eight, each behind a buffer of its own,
# before the release's hook runs and finds nothing left to do.
foreach clock {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk} {
  set net [get_nets -of_objects [get_ports $clock]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if { [llength $loads] <= 8 } {
    continue
  }

  set keyed {}
  foreach pin $loads {
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    lappend keyed [list [lindex $location 1] [lindex $location 0] $pin]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set groups [expr { ([llength $sorted] + 7) / 8 }]
  set size [expr { ([llength $sorted] + $groups - 1) / $groups }]
  for { set group 0 } { $group < $groups } { incr group } {
    set pins {}
    foreach item [lrange $sorted [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]] {
      lappend pins [lindex $item 2]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -buffer_name ${clock}_pin_split$group -net_name ${clock}_pin_split_net$group
  }
  set_dont_touch [get_cells ${clock}_pin_split*]
  utl::info FLW 945 "Clock pin $clock drove [llength $loads] loads; $groups buffers now drive them."
}

# SRAM read lead
# The read path from a macro to its port A and B output registers holds no
# logic, so at 6.25 ns it closes only if the macro's clock leads those
# registers' clocks by 0.2 ns at the slow corner. The tree builder balances
# them instead (leads of 0.08 to 0.19 ns in run g160_route2), so each group
# of early output registers on one leaf net gets a buffer of its own, and
# a second one where the first is not enough. Hold repair follows.
set ::clock_tree_built 1
read_sdc $::env(PWLC_FLOW_SDC)
estimate_parasitics -placement
set lead 0.27
set inserted 0
foreach macro [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *] {
  if { ![regexp {^(u_bank[0-9]+)\.u_(even|odd)\.u_macro$} [get_full_name $macro] -> bank side] } {
    utl::error FLW 946 "Macro [get_full_name $macro] is not a bank macro."
  }
  set index [expr { $side eq "even" ? 0 : 1 }]
  set macro_time 0.0
  foreach port {A_CLK B_CLK} {
    set macro_time [expr { max($macro_time, [get_property [get_pins [get_full_name $macro]/$port] arrival_max_rise]) }]
  }

  for { set round 0 } { $round < 2 } { incr round } {
    set early {}
    foreach port {4 word} {
      foreach pin [get_pins "${bank}.read_${port}\\\[${index}\\\]*/CLK"] {
        if { [get_property $pin arrival_max_rise] < $macro_time + $lead } {
          dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
      }
    }
    set group 0
    dict for {net pins} $early {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
        -buffer_name ${bank}_${side}_read_lead${round}_$group -net_name ${bank}_${side}_read_lead${round}_net$group
      incr group
      incr inserted
    }
    estimate_parasitics -placement
  }
}
utl::info FLW 947 "Inserted $inserted buffers ahead of early SRAM output registers."

source [file join [file dirname [info script]] .. post_cts.tcl]
