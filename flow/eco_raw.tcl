# Raw output ECO on the routed database of release 1.1

# Every existing cell keeps its place and every existing cone its gates. The
# new cells are cut into named nets, placed on sites freed from decap and
# filler cells, joined to the nearest scan chain and clock leaf of their
# domain, and routed incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set fanout_limit 8
set added {}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
}
set start_nets [$block getNets]

# helpers
proc inst_of { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 950 "No instance $name."
  }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 951 "[$inst getName]/$pin is on no net."
  }
  return $net
}

proc new_cell { master name } {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if { $cell == "NULL" } {
    utl::error FLW 952 "Could not create $name."
  }
  lappend ::added $cell
  return $cell
}

# Bus bits keep the database's form, with the brackets escaped.
proc bit_name { base bit } {
  return "$base\\\[$bit\\\]"
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net == "NULL" } {
    utl::error FLW 953 "Could not create net $name."
  }
  return $net
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc place_at { inst x y } {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

proc place_beside { inst others } {
  set sx 0
  set sy 0
  foreach other $others {
    lassign [centre $other] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set count [llength $others]
  place_at $inst [expr { $sx / $count }] [expr { $sy / $count }]
}

proc sinks { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets that carry a signal: the root and every net behind buffers and
# inverters fed from it, each with its number of inversions.
proc copies { root } {
  set found [list [list $root 0]]
  set queue [list [list $root 0]]
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if { [regexp {^sg13g2_buf_} $name] } {
        set step 0
      } elseif { [regexp {^sg13g2_inv_} $name] } {
        set step 1
      } else {
        continue
      }
      set out [[$iterm getInst] findITerm [expr { $step ? "Y" : "X" }]]
      set next [$out getNet]
      if { $next == "NULL" } {
        continue
      }
      set entry [list $next [expr { ($parity + $step) % 2 }]]
      lappend found $entry
      lappend queue $entry
    }
  }
  return $found
}

# The first copy upstream that no buffer or inverter drives.
proc root_of { net } {
  while { 1 } {
    set inst [driver $net]
    if { $inst == "NULL" || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
      return $net
    }
    set net [pin_net $inst A]
  }
}

# Of the given nets, the one whose driver lies nearest, among those with
# room for more sinks under the fanout limit.
proc nearest_with_room { nets x y {extra 1} } {
  set best NULL
  set best_distance 0
  foreach net $nets {
    if { [sinks $net] + $extra > $::fanout_limit } {
      continue
    }
    set inst [driver $net]
    if { $inst == "NULL" } {
      continue
    }
    lassign [centre $inst] nx ny
    set distance [expr { abs($nx - $x) + abs($ny - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 954 "No net with room near [expr { $x / $::micron }] [expr { $y / $::micron }]."
  }
  return $best
}

# Moves every sink of a net but scan inputs to a new net, which the given
# output pin then drives. The scan chain goes on from the register itself.
proc cut_after { net out_iterm new_name } {
  set cut [new_net $new_name]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] == "SCD" } {
      continue
    }
    $iterm disconnect
    $iterm connect $cut
  }
  $out_iterm connect $cut
  lappend ::touched $net $cut

  # A scan input that a moved buffer drove must not see the gate either: it
  # gets a buffer of its own from the register.
  set count 0
  foreach entry [copies $cut] {
    lassign $entry copy parity
    foreach iterm [$copy getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] != "SCD" } {
        continue
      }
      if { $parity } {
        utl::error FLW 963 "[[$iterm getInst] getName]/SCD sees [$net getName] inverted."
      }
      set buffer [new_cell sg13g2_buf_1 "${new_name}_scan_buffer$count"]
      set scan [new_net "${new_name}_scan$count"]
      $iterm disconnect
      $iterm connect $scan
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $scan
      lassign [centre [$iterm getInst]] x y
      place_at $buffer $x $y
      lappend ::touched $copy $scan
      incr count
    }
  }
  return $cut
}

# A net at the fanout limit hands two of its sinks to a new buffer, so that
# it has room for one more.
proc make_room { net name } {
  if { [sinks $net] < $::fanout_limit } {
    return $net
  }
  set buffer [new_cell sg13g2_buf_1 $name]
  set moved 0
  set out [new_net "${name}_out"]
  foreach iterm [$net getITerms] {
    if { $moved < 2 && [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SCD" } {
      $iterm disconnect
      $iterm connect $out
      incr moved
      set sink [$iterm getInst]
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  lassign [centre $sink] x y
  place_at $buffer $x $y
  lappend ::touched $net $out
  return $net
}

set touched {}

# shared signals
# Each new flop takes its reset, scan enable and clock from the nearest
# existing copy with room, so no existing net passes the fanout limit.
set scan_enable [lmap entry [copies [[$block findBTerm scan_en] getNet]] {
  if { [lindex $entry 1] } continue
  lindex $entry 0
}]
set ties {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_tiehi" } {
    set net [[$inst findITerm L_HI] getNet]
    if { $net != "NULL" } {
      lappend ties $net
    }
  }
}
set ring_reset [lmap entry [copies [root_of [pin_net [inst_of {u_ring.ctrl_cal_en$_DFFE_PP0P_}] RESET_B]]] {
  if { [lindex $entry 1] } continue
  lindex $entry 0
}]

# The datapath reset is dp_reset with scan_mode low. Its two polarities are
# found from the register and the NAND gate that it feeds.
set dp_reset [pin_net [inst_of {u_reset.dp_reset$_SDFF_PP1_}] Q]
set reset_root NULL
foreach iterm [$dp_reset getITerms] {
  if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] == "sg13g2_nand2_1" } {
    set reset_root [[[$iterm getInst] findITerm Y] getNet]
  }
}
if { $reset_root == "NULL" } {
  utl::error FLW 955 "No gate found for the datapath reset."
}
set reset_copies [copies $reset_root]

proc leaves { clock } {
  set found {}
  foreach net [$::block getNets] {
    if { [string match "clknet_leaf_*_$clock" [$net getName]] } {
      lappend found $net
    }
  }
  return $found
}
set core_leaves [leaves core_clk]
set ring_leaves [leaves ring_clk]

# A new flop: scan twin, on the nearest clock leaf with room and the
# nearest copies of the scan enable and its reset.
proc new_flop { name q_name x y leaves reset } {
  set flop [new_cell sg13g2_sdfrbpq_1 $name]
  place_at $flop $x $y
  [$flop findITerm CLK] connect [nearest_with_room $leaves $x $y]
  [$flop findITerm SCE] connect [nearest_with_room $::scan_enable $x $y]
  [$flop findITerm RESET_B] connect [nearest_with_room $reset $x $y]
  set q [new_net $q_name]
  [$flop findITerm Q] connect $q
  lappend ::touched $q
  return $flop
}

# D of a flop with a synchronous clear by the datapath reset: the data
# gated with the nearest copy of the reset.
proc cleared_input { flop data gate_name } {
  lassign [centre $flop] x y
  set candidates [lmap entry $::reset_copies { lindex $entry 0 }]
  set reset [nearest_with_room $candidates $x $y]
  set parity [lindex [lsearch -inline -index 0 $::reset_copies $reset] 1]
  # parity 0 is the reset's complement, 1 the reset itself
  if { $parity == 0 } {
    set gate [new_cell sg13g2_and2_1 $gate_name]
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $reset
    set out [$gate findITerm X]
  } else {
    set gate [new_cell sg13g2_nor2b_1 $gate_name]
    [$gate findITerm A] connect $reset
    [$gate findITerm B_N] connect $data
    set out [$gate findITerm Y]
  }
  place_at $gate $x $y
  set next [new_net "[$gate getName]_out"]
  $out connect $next
  [$flop findITerm D] connect $next
  lappend ::touched $next $reset
}

# ring: CTRL.raw
# CTRL is selected by address 0x01. The register loads write data bit 3
# when a write frame's status byte (position 5) arrives for this node, and
# a read frame returns it in data byte 1 (position 4) on bit 3.
proc q_of { name } {
  return [pin_net [inst_of $name] Q]
}
set ctrl_cal_en [inst_of {u_ring.ctrl_cal_en$_DFFE_PP0P_}]
lassign [centre $ctrl_cal_en] ring_x ring_y
set ctrl_raw [new_flop {u_ring.ctrl_raw$_DFFE_PP0P_} u_ring.ctrl_raw [expr { $ring_x }] [expr { $ring_y - 4 * $micron }] \
  $ring_leaves $ring_reset]

set address_high [new_cell sg13g2_nor4_1 u_ring.raw_address_high_nor]
foreach pin { A B C D } bit { 4 5 6 7 } {
  [$address_high findITerm $pin] connect [q_of "u_ring.reg_addr\[$bit\]\$_DFFE_PP0P_"]
}
set address_low [new_cell sg13g2_nor3_1 u_ring.raw_address_low_nor]
foreach pin { A B C } bit { 1 2 3 } {
  [$address_low findITerm $pin] connect [q_of "u_ring.reg_addr\[$bit\]\$_DFFE_PP0P_"]
}
set address_ctrl [new_cell sg13g2_and3_1 u_ring.raw_address_ctrl_and]
[$address_ctrl findITerm A] connect [q_of "u_ring.reg_addr\[0\]\$_DFFE_PP0P_"]
set net [new_net u_ring.raw_address_high]
[$address_high findITerm Y] connect $net
[$address_ctrl findITerm B] connect $net
set net [new_net u_ring.raw_address_low]
[$address_low findITerm Y] connect $net
[$address_ctrl findITerm C] connect $net
set is_ctrl [new_net u_ring.raw_is_ctrl]
[$address_ctrl findITerm X] connect $is_ctrl

# frame of this node at position 5 (write) or 4 (read)
set position {}
foreach bit { 0 1 2 } {
  lappend position [make_room [q_of "u_ring.position\[$bit\]\$_DFFE_PP0P_"] u_ring.raw_position_${bit}_buffer]
}
set in_valid [q_of {u_ring.in_valid$_DFF_PP0_}]
set selected [q_of {u_ring.selected$_DFFE_PP0P_}]
set write_frame [q_of {u_ring.write_frame$_DFFE_PP0P_}]

set frame [new_cell sg13g2_and4_1 u_ring.raw_frame_and]
[$frame findITerm A] connect $in_valid
[$frame findITerm B] connect $selected
[$frame findITerm C] connect [lindex $position 2]
[$frame findITerm D] connect $is_ctrl
set frame_ctrl [new_net u_ring.raw_frame_ctrl]
[$frame findITerm X] connect $frame_ctrl

# write: position 5 is 101, with a write frame
set write_select [new_cell sg13g2_and4_1 u_ring.raw_write_select_and]
[$write_select findITerm A] connect $frame_ctrl
[$write_select findITerm B] connect [lindex $position 0]
[$write_select findITerm C] connect $write_frame
set not_position_1 [new_cell sg13g2_inv_1 u_ring.raw_position_1_inv]
[$not_position_1 findITerm A] connect [lindex $position 1]
set position_1_n [new_net u_ring.raw_position_1_n]
[$not_position_1 findITerm Y] connect $position_1_n
[$write_select findITerm D] connect $position_1_n
set write_ctrl [new_net u_ring.raw_write_ctrl]
[$write_select findITerm X] connect $write_ctrl

set write_mux [new_cell sg13g2_mux2_1 u_ring.raw_write_mux]
[$write_mux findITerm A0] connect [q_of {u_ring.ctrl_raw$_DFFE_PP0P_}]
[$write_mux findITerm A1] connect [q_of {u_ring.data_low[3]$_DFFE_PP0P_}]
[$write_mux findITerm S] connect $write_ctrl
set raw_next [new_net u_ring.raw_next]
[$write_mux findITerm X] connect $raw_next
[$ctrl_raw findITerm D] connect $raw_next

# read: position 4 is 100, with a read frame, adds CTRL.raw to bit 3
# position[1] drives eight sinks already, so the read select takes it back
# from the inverter's output.
set position_1_again [new_cell sg13g2_inv_1 u_ring.raw_position_1_again_inv]
[$position_1_again findITerm A] connect $position_1_n
set position_1 [new_net u_ring.raw_position_1]
[$position_1_again findITerm Y] connect $position_1
set read_select [new_cell sg13g2_nor3_1 u_ring.raw_read_select_nor]
[$read_select findITerm A] connect [lindex $position 0]
[$read_select findITerm B] connect $position_1
[$read_select findITerm C] connect $write_frame
set read_position [new_net u_ring.raw_read_position]
[$read_select findITerm Y] connect $read_position
set read_term [new_cell sg13g2_and3_1 u_ring.raw_read_term_and]
[$read_term findITerm A] connect $frame_ctrl
[$read_term findITerm B] connect $read_position
[$read_term findITerm C] connect [q_of {u_ring.ctrl_raw$_DFFE_PP0P_}]
set read_raw [new_net u_ring.raw_read]
[$read_term findITerm X] connect $read_raw

set out_3 [inst_of {u_ring.out_data[3]$_DFF_PP0_}]
set out_next [pin_net $out_3 D]
set read_or [new_cell sg13g2_or2_1 u_ring.raw_read_or]
[$out_3 findITerm D] disconnect
[$read_or findITerm A] connect $out_next
[$read_or findITerm B] connect $read_raw
set out_next_raw [new_net u_ring.raw_out_next]
[$read_or findITerm X] connect $out_next_raw
[$out_3 findITerm D] connect $out_next_raw
lappend touched $out_next

foreach cell [list $address_high $address_low $address_ctrl $frame $write_select $not_position_1 $write_mux \
  $position_1_again $read_select $read_term $read_or] {
  place_at $cell $ring_x [expr { $ring_y - 8 * $micron }]
}
foreach net [concat $position [list $in_valid $selected $write_frame \
  [q_of {u_ring.data_low[3]$_DFFE_PP0P_}]] \
  [lmap bit { 0 1 2 3 4 5 6 7 } { q_of "u_ring.reg_addr\[$bit\]\$_DFFE_PP0P_" }]] {
  lappend touched $net
}

# synchronizer into core_clk
# It stands in the east strip at mid height, between the four
# interpolators that load its output.
set sync_x [expr { 1240 * $micron }]
set sync_y [expr { 1070 * $micron }]
set meta [new_flop {u_ring.u_raw_sync.meta$_DFF_P_} u_ring.u_raw_sync.meta $sync_x $sync_y $core_leaves $ties]
[$meta findITerm D] connect [q_of {u_ring.ctrl_raw$_DFFE_PP0P_}]
set sync [new_flop {u_ring.u_raw_sync.q$_DFF_P_} u_ring.u_raw_sync.q $sync_x [expr { $sync_y + 4 * $micron }] \
  $core_leaves $ties]
[$sync findITerm D] connect [q_of {u_ring.u_raw_sync.meta$_DFF_P_}]
set raw [q_of {u_ring.u_raw_sync.q$_DFF_P_}]

# interpolators: flag at edge 9 and the gates on offset and gain
set gates_per_buffer 7
foreach phase { 0 1 2 3 } {
  set unit u_interp$phase
  set values {}
  foreach kind { o g } {
    for { set bit 0 } { $bit < 13 } { incr bit } {
      lappend values [list $kind $bit [inst_of "$unit.value_${kind}_9\[$bit\]\$_DFF_P_"]]
    }
  }
  set registers [lmap entry $values { lindex $entry 2 }]
  set sx 0
  set sy 0
  foreach register $registers {
    lassign [centre $register] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set flag_x [expr { $sx / [llength $registers] }]
  set flag_y [expr { $sy / [llength $registers] }]
  set flag [new_flop "$unit.raw_9\$_DFF_P_" $unit.raw_9 $flag_x $flag_y $core_leaves $ties]
  cleared_input $flag $raw "$unit.raw_9_clear"
  set flag_q [q_of "$unit.raw_9\$_DFF_P_"]

  # Gates sorted by height share a flag buffer in groups of seven.
  set values [lsort -integer -index 1 [lmap entry $values {
    lassign [centre [lindex $entry 2]] x y
    list $entry $y
  }]]
  set group 0
  set buffer NULL
  foreach item $values {
    lassign [lindex $item 0] kind bit register
    if { $buffer == "NULL" || [sinks $fan] >= $gates_per_buffer } {
      set buffer [new_cell sg13g2_buf_2 "$unit.raw_9_buffer$group"]
      [$buffer findITerm A] connect $flag_q
      set fan [new_net "$unit.raw_9_fan$group"]
      [$buffer findITerm X] connect $fan
      lappend touched $fan
      set members($buffer) {}
      incr group
    }
    set gate [new_cell sg13g2_nor2b_1 "$unit.raw_gate_$kind$bit"]
    [$gate findITerm A] connect $fan
    set value [pin_net $register Q]
    cut_after $value [$gate findITerm Y] [bit_name $unit.applied_$kind $bit]
    [$gate findITerm B_N] connect $value
    lassign [centre $register] x y
    place_at $gate $x $y
    lappend members($buffer) $gate
  }
  foreach buffer [array names members] {
    place_beside $buffer $members($buffer)
  }
  array unset members
}

# flag through edges 10 to 12 and the updater's enable
# The cal_en synchronizer sits in the ring node, and its net runs to three
# gates in the updater. The new gate goes beside those gates, and the flag
# covers the way from phase 0's interpolator in three steps.
set enable_sync [inst_of {u_ring.u_enable_sync.q[0]$_DFF_P_}]
set cal_en [pin_net $enable_sync Q]
set enable_gate [new_cell sg13g2_nor2b_1 u_updater.cal_active_gate]
set enable_loads {}
foreach iterm [$cal_en getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SCD" } {
    lappend enable_loads [$iterm getInst]
  }
}
place_beside $enable_gate $enable_loads
lassign [centre $enable_gate] gate_x gate_y

# way points: the middle of stripe 0's channel, then west of the macro
# column half way up to the gate
set odd [[inst_of u_bank0.u_odd.u_macro] getBBox]
set even [[inst_of u_bank0.u_even.u_macro] getBBox]
set channel_x [expr { ([$odd xMin] + [$odd xMax]) / 2 }]
set channel_y [expr { ([$odd yMax] + [$even yMin]) / 2 }]
set west_x [expr { [$odd xMin] - 20 * $micron }]
set way [list [list $channel_x $channel_y] [list $west_x [expr { ($channel_y + $gate_y) / 2 }]] [list $gate_x $gate_y]]

set previous [q_of {u_interp0.raw_9$_DFF_P_}]
foreach stage { raw_10 raw_11 y_raw } point $way {
  lassign $point x y
  set flop [new_flop "u_interp0.$stage\$_DFF_P_" u_interp0.$stage $x $y $core_leaves $ties]
  cleared_input $flop $previous "u_interp0.${stage}_clear"
  set previous [q_of "u_interp0.$stage\$_DFF_P_"]
}

[$enable_gate findITerm A] connect $previous
cut_after $cal_en [$enable_gate findITerm Y] u_updater.cal_active
[$enable_gate findITerm B_N] connect $cal_en

# scan chains
# Each new flop goes in behind the nearest flop of its domain whose output
# feeds exactly one scan input, the synchronizer's two stages together.
proc scan_next { flop } {
  set found {}
  foreach iterm [[pin_net $flop Q] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SCD" } {
      lappend found $iterm
    }
  }
  return $found
}

proc chain_after { first last leaves } {
  lassign [centre $first] x y
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if { [[$iterm getMTerm] getName] != "CLK" } {
        continue
      }
      set inst [$iterm getInst]
      if { [lsearch -exact $::added $inst] >= 0 || [llength [scan_next $inst]] != 1 } {
        continue
      }
      if { [regexp {\.(meta|stage1)(\[|\$)} [$inst getName]] } {
        continue
      }
      lassign [centre $inst] nx ny
      set distance [expr { abs($nx - $x) + abs($ny - $y) }]
      if { $best == "NULL" || $distance < $best_distance } {
        set best $inst
        set best_distance $distance
      }
    }
  }
  set next_scan [lindex [scan_next $best] 0]
  [$first findITerm SCD] connect [pin_net $best Q]
  $next_scan disconnect
  $next_scan connect [pin_net $last Q]
  lappend ::touched [pin_net $best Q]
  utl::info FLW 956 "[$first getName] joins the chain after [$best getName]."
}

chain_after $ctrl_raw $ctrl_raw $ring_leaves
[$sync findITerm SCD] connect [q_of {u_ring.u_raw_sync.meta$_DFF_P_}]
chain_after $meta $sync $core_leaves
foreach name { u_interp0.raw_9 u_interp1.raw_9 u_interp2.raw_9 u_interp3.raw_9 u_interp0.raw_10 \
  u_interp0.raw_11 u_interp0.y_raw } {
  set flop [inst_of "$name\$_DFF_P_"]
  chain_after $flop $flop $core_leaves
}

global_connect

# sites for the new cells
# Every decap and filler cell is lifted while the new cells are legalized
# with the release's cells fixed, so that nothing but a new cell can move.
# Each lifted cell that no new cell overlaps then goes back under its own
# name and in its own place, and only the sites that new cells took are
# lost to fill.
set fill_masters { sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1 }
set lifted {}
array set status {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    continue
  }
  if { [lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0 } {
    lappend lifted [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

# Nets are kept by name from here on, since the repair may remove some.
set touched [lsort -unique [lmap net $touched { $net getName }]]

# repair of the new nets
# Every cell and net of the release is held, so the repair can only size
# the new cells and buffer the new nets.
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net $start_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
repair_timing -setup_margin 0.05 -hold_margin 0.1 -skip_cell_moves
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
utl::info FLW 957 "Added [llength $added] cells."

foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    set status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [info exists status([$inst getName])] } {
    $inst setPlacementStatus $status([$inst getName])
  }
}

# new cells by row, for the overlap test
array set new_in_row {}
foreach cell $added {
  set box [$cell getBBox]
  lappend new_in_row([$box yMin]) [list [$box xMin] [$box xMax]]
}
set returned 0
set taken {}
foreach entry $lifted {
  lassign $entry name master x y orient placement
  set width [[$db findMaster $master] getWidth]
  set clear 1
  if { [info exists new_in_row($y)] } {
    foreach span $new_in_row($y) {
      lassign $span low high
      if { $x < $high && $x + $width > $low } {
        set clear 0
        break
      }
    }
  }
  if { $clear } {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $placement
    incr returned
  } else {
    lappend taken $name
  }
}
utl::info FLW 959 "Put back $returned of [llength $lifted] decap and filler cells; [llength $taken] gave their sites to new cells."
set taken_file [open $::env(RESULTS_DIR)/eco_removed_cells.txt w]
puts $taken_file [join [lsort $taken] \n]
close $taken_file

filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
foreach cell $added {
  lassign [$cell getLocation] x y
  utl::info FLW 962 "New cell [$cell getName] ([[$cell getMaster] getName]) at [expr { $x / $micron }] [expr { $y / $micron }]."
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] && [dict get $start_cells $name] != [$inst getLocation] } {
    utl::warn FLW 960 "$name moved from [dict get $start_cells $name] to [$inst getLocation], [$inst getOrient] [$inst getPlacementStatus]."
    incr moved
  }
}
if { $moved } {
  utl::error FLW 961 "$moved cells of the release moved."
}
check_placement -verbose

# routing
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_raw_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
