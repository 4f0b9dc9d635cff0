# Power grid

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails reach the TopMetal1 straps through via stacks. Metal5 straps over
# the whole core made the grid generator fail its channel repair, so Metal5
# carries supply over the macros only and signals elsewhere.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 straps go in VSS and VDD pairs about 60 um apart. The pitch is
# set so that a pair stands just inside the rows on both sides of the macro
# column, because a rail that runs on past its last strap into the dense
# logic there dropped 4% of the supply.
source [file join [file dirname [info script]] geometry.tcl]
set strap_width 4.0
set strap_gap 2.0
set west_pair [expr { $::macro_x - 16 }]
set east_pair [expr { $::macro_x1 + 16 }]
set pairs [expr { round(($east_pair - $west_pair) / 60.0) }]
set strap_pitch [expr { ($east_pair - $west_pair) / $pairs }]
set first_vss [expr { $west_pair - ($strap_width + $strap_gap) / 2 }]
set strap_offset [expr { fmod($first_vss - $::core_x0, $strap_pitch) }]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_gap \
  -pitch [format %.2f $strap_pitch] -offset [format %.2f $strap_offset]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# table macros
# The 40 um pitch puts a strap of each net over both supply segments of a
# macro (VDD! is 47 um tall, VDDARRAY! 84 um) in either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
