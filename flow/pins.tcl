# Pin placement

source [file join [file dirname [info script]] geometry.tcl]

proc place_pin_row { names edge start pitch } {
  set position $start
  foreach name $names {
    switch $edge {
      west { set xy [list $::die_x0 $position] }
      east { set xy [list $::die_x1 $position] }
      north { set xy [list $position $::die_y1] }
      south { set xy [list $position $::die_y0] }
    }
    set layer [expr { $edge in {west east} ? "Metal3" : "Metal2" }]
    place_pin -pin_name $name -layer $layer -location $xy -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
}

proc bus_bits { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# lanes, west
# Each group sits at the middle of its stripe's channel, with the clock in
# the middle of the group so that the capture flops see even clock wires.
set lane_pitch 2.88
for { set p 0 } { $p < 4 } { incr p } {
  set data [bus_bits lane${p}_data 12]
  set names [concat [lrange $data 0 5] fclk$p [lrange $data 6 11]]
  place_pin_row $names west [expr { $::channel_mid($p) - 6 * $lane_pitch }] $lane_pitch
}

# outputs, east
set out_pitch 2.88
for { set p 0 } { $p < 4 } { incr p } {
  set start [expr { $::channel_mid($p) - 6.5 * $out_pitch }]
  place_pin_row [bus_bits dec_data$p 14] east $start $out_pitch
}
place_pin_row dec_valid east [expr { $::channel_mid(0) + 9.5 * $out_pitch }] $out_pitch

# register ring and clocks, north
set ring_names [concat [bus_bits ring_in_data 8] ring_in_valid ring_clk \
  ring_out_valid [bus_bits ring_out_data 8]]
place_pin_row $ring_names north [expr { $::core_x0 + 30 }] 6.0
place_pin_row rst_n north [expr { $::macro_x - 12 }] 6.0
place_pin_row core_clk north $::macro_x 6.0

# scan, south, between the keep-out and the macro column
set scan_names [concat scan_en scan_mode [bus_bits scan_in 13] [bus_bits scan_out 13]]
set scan_x0 [expr { [lindex $::keepout 2] + 12 }]
set scan_pitch [expr { min(6.0, ($::macro_x - $scan_x0 - 12) / ([llength $scan_names] - 1)) }]
place_pin_row $scan_names south $scan_x0 $scan_pitch
