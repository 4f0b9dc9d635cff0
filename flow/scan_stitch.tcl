# Scan chains, stitched by location after global placement

# chain of each clock domain
# Chains 0 to 3 hold one lane each and chain 4 the ring. The core domain is
# cut into eight chains of equal length by column, so that each chain runs
# north through one half of its column and back south through the other,
# and starts and ends near the scan pins on the south edge.
set block [ord::get_db_block]
set core_chains 8
set domain_chain { fclk0 0 fclk1 1 fclk2 2 fclk3 3 ring_clk 4 core_clk 5 }

set chain_of {}
foreach { clock chain } $domain_chain {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set name [[sta::sta_to_db_inst $register] getName]
    if { [dict exists $chain_of $name] } {
      utl::error FLW 921 "$name is clocked by two clocks."
    }
    dict set chain_of $name $chain
  }
}

# every scan flop belongs to exactly one domain
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $chain_of $name] } {
    utl::error FLW 922 "$name has no clock domain."
  }
  lappend flops $inst
}

# synchronizer pairs
# A first stage is always followed on its chain by its own second stage,
# which its output already drives, so that no chain ends on it and its
# output reaches no other flop.
set ::second_of {}
set is_second {}
foreach inst $flops {
  if { ![regexp {(^|\.)(u_\w*sync\w*|u_\w*reset\w*)\.(meta|stage1)(\\?\[|\$|$)} [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "D" } {
      lappend found [$iterm getInst]
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 923 "First stage [$inst getName] drives [llength $found] flops, not one."
  }
  dict set ::second_of [$inst getName] [lindex $found 0]
  dict set is_second [[lindex $found 0] getName] 1
}
utl::info FLW 928 "Keeping [dict size $::second_of] synchronizer first stages beside their second stages."

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Second stages leave the lists and go back in behind their first stages.
proc with_pairs { order } {
  set result {}
  foreach inst $order {
    lappend result $inst
    if { [dict exists $::second_of [$inst getName]] } {
      lappend result [dict get $::second_of [$inst getName]]
    }
  }
  return $result
}

# nearest neighbour from a start point
proc nearest_order { insts x y } {
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[location $inst]]
  }
  set order {}
  while { [llength $left] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $order
}

# serpentine through one half column, in bands of 20 um
proc band_order { insts upward } {
  set band [expr { 20 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr { $y / $band }]
    if { !$upward } {
      set row [expr { -$row }]
    }
    set key_x [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $key_x $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# members of each chain, second stages aside
for { set chain 0 } { $chain < 13 } { incr chain } {
  set members($chain) {}
}
set core_flops {}
foreach inst $flops {
  if { [dict exists $is_second [$inst getName]] } {
    continue
  }
  set chain [dict get $chain_of [$inst getName]]
  if { $chain == 5 } {
    lappend core_flops $inst
  } else {
    lappend members($chain) $inst
  }
}

# Core columns are cut by flop count, pairs counted as two.
set keyed {}
foreach inst $core_flops {
  lassign [location $inst] x y
  set weight [expr { [dict exists $::second_of [$inst getName]] ? 2 : 1 }]
  lappend keyed [list $x $inst $weight]
}
set total 0
foreach item $keyed {
  incr total [lindex $item 2]
}
set count 0
foreach item [lsort -integer -index 0 $keyed] {
  set column [expr { min($core_chains - 1, $count * $core_chains / $total) }]
  lappend members([expr { 5 + $column }]) [lindex $item 1]
  incr count [lindex $item 2]
}

# order within each chain
set scan_in_net {}
for { set chain 0 } { $chain < 13 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" } {
    utl::error FLW 924 "Port scan_in\[$chain\] is missing."
  }
  set box [$port getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $chain < 5 } {
    set order($chain) [with_pairs [nearest_order $members($chain) $pin_x $pin_y]]
  } else {
    set keyed {}
    foreach inst $members($chain) {
      lappend keyed [list [lindex [location $inst] 0] $inst]
    }
    set sorted [lsort -integer -index 0 $keyed]
    set half [expr { [llength $sorted] / 2 }]
    set west {}
    set east {}
    foreach item [lrange $sorted 0 [expr { $half - 1 }]] {
      lappend west [lindex $item 1]
    }
    foreach item [lrange $sorted $half end] {
      lappend east [lindex $item 1]
    }
    set order($chain) [with_pairs [concat [band_order $west 1] [band_order $east 0]]]
  }
}

# stitching
# Each flop's scan input leaves its tie and takes the previous flop's output.
# Ties left with no load are removed.
set old_ties {}
proc output_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# port buffers
# Ports were buffered before the chains existed, so each scan port gets its
# own buffer here, beside its pin.
set ::port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
proc port_buffer_at { port name } {
  set box [$port getBBox]
  set inst [odb::dbInst_create [ord::get_db_block] $::port_buffer $name]
  $inst setLocation [$box xMin] [expr { [$box yMax] + 12 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  $inst setPlacementStatus PLACED
  return $inst
}

set stitched 0
for { set chain 0 } { $chain < 13 } { incr chain } {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$in_port getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in_port_$chain"]
    $in_port connect $port_net
  }
  set buffer [port_buffer_at $in_port "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm X] connect $previous
  foreach inst $order($chain) {
    set scan_data [$inst findITerm SCD]
    set old [$scan_data getNet]
    if { $old != "NULL" } {
      $scan_data disconnect
      lappend old_ties $old
    }
    $scan_data connect $previous
    set previous [output_net $inst]
    incr stitched
  }

  # chain output
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_port getNet]
  if { $old != "NULL" } {
    $out_port disconnect
    lappend old_ties $old
  }
  set buffer [port_buffer_at $out_port "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm X] connect $port_net
  $out_port connect $port_net
  utl::info FLW 925 "Scan chain $chain: [llength $order($chain)] flops."
}

set removed 0
foreach net [lsort -unique $old_ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach driver $drivers {
      if { [regexp {^sg13g2_tie} [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
        incr removed
      }
    }
    odb::dbNet_destroy $net
  }
}

# Repair would take the port buffers out again.
set_dont_touch [get_cells {scan_in_buffer_* scan_out_buffer_*}]
global_connect

if { $stitched != [llength $flops] } {
  utl::error FLW 926 "Stitched $stitched of [llength $flops] scan flops."
}
utl::info FLW 927 "Stitched $stitched scan flops into 13 chains, removed $removed ties."
