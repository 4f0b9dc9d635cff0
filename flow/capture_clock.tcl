# Capture flop clocks

# Twelve capture flops on one clock buffer break the fanout limit of 8, and
# a tree builder would split them unevenly. Each lane gets a root buffer in
# its capture box driving two leaf buffers of six flops, lower and upper
# half, and the tree builder keeps them as they stand.
source [file join [file dirname [info script]] geometry.tcl]

set db [ord::get_db]
set buffer [$db findMaster sg13g2_buf_4]
for { set p 0 } { $p < 4 } { incr p } {
  set pattern [format {^u_lane%d[./]capture(_reg)?\\?\[?[0-9]} $p]
  set flops {}
  foreach inst [$::block getInsts] {
    if { [regexp $pattern [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
      lappend flops [list [[$inst getBBox] yMin] $inst]
    }
  }
  if { [llength $flops] != 12 } {
    utl::error FLW 931 "Lane $p has [llength $flops] capture flops, expected 12."
  }
  set flops [lsort -integer -index 0 $flops]
  set clock_net [[[lindex $flops 0 1] findITerm CLK] getNet]

  set x [to_dbu [expr { $::core_x0 + 20 }]]
  set y [to_dbu $::channel_mid($p)]
  set root [odb::dbInst_create $::block $buffer lane${p}_capture_root]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $clock_net
  set root_net [odb::dbNet_create $::block lane${p}_capture_clock]
  $root_net setSigType CLOCK
  [$root findITerm X] connect $root_net

  for { set half 0 } { $half < 2 } { incr half } {
    set leaf [odb::dbInst_create $::block $buffer lane${p}_capture_leaf$half]
    $leaf setLocation $x [expr { $y + (2 * $half - 1) * [to_dbu 15] }]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $root_net
    set leaf_net [odb::dbNet_create $::block lane${p}_capture_clock$half]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach item [lrange $flops [expr { 6 * $half }] [expr { 6 * $half + 5 }]] {
      set pin [[lindex $item 1] findITerm CLK]
      $pin disconnect
      $pin connect $leaf_net
    }
    set_dont_touch [get_cells lane${p}_capture_leaf$half]
    set_dont_touch [get_nets lane${p}_capture_clock$half]
  }
  set_dont_touch [get_cells lane${p}_capture_root]
  set_dont_touch [get_nets lane${p}_capture_clock]
}
