# Floorplan geometry shared by the hook scripts, in microns

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

proc to_um { value } {
  return [expr { double($value) / $::dbu }]
}

proc to_dbu { value } {
  return [expr { int(round($value * $::dbu / 5.0)) * 5 }]
}

# die and core
set die [$::block getDieArea]
set ::die_x0 [to_um [$die xMin]]
set ::die_y0 [to_um [$die yMin]]
set ::die_x1 [to_um [$die xMax]]
set ::die_y1 [to_um [$die yMax]]
set core [$::block getCoreArea]
set ::core_x0 [to_um [$core xMin]]
set ::core_y0 [to_um [$core yMin]]
set ::core_x1 [to_um [$core xMax]]
set ::core_y1 [to_um [$core yMax]]

set ::keepout [list $::die_x0 $::die_y0 \
  [expr { $::die_x0 + $::env(KEEPOUT_UM) }] [expr { $::die_y0 + $::env(KEEPOUT_UM) }]]

# macro column
set ::sram_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set ::macro_w [to_um [$::sram_master getWidth]]
set ::macro_h [to_um [$::sram_master getHeight]]

# The west part and the east strip share the width left beside the column
# about 2:1, so the lanes and index logic keep the larger side.
set site_w 0.48
set spare [expr { $::core_x1 - $::core_x0 - $::macro_w }]
set ::macro_x [expr { $::core_x0 + floor($spare * 0.655 / $site_w) * $site_w }]
set ::macro_x1 [expr { $::macro_x + $::macro_w }]

# stripes
# Phase p owns a quarter of the core height. Its odd macro sits at the
# bottom with pins up and its even macro at the top with pins down, and
# macros of neighbouring stripes stand back to back 20 um apart.
set ::back_gap 20.0
set ::stripe_h [expr { ($::core_y1 - $::core_y0) / 4.0 }]
set ::channel_h [expr { $::stripe_h - $::back_gap - 2 * $::macro_h }]
for { set p 0 } { $p < 4 } { incr p } {
  set bottom [expr { $::core_y0 + $p * $::stripe_h }]
  set ::odd_y($p) [to_um [to_dbu [expr { $bottom + $::back_gap / 2 }]]]
  set ::even_y($p) [to_um [to_dbu [expr { $bottom + $::stripe_h - $::back_gap / 2 - $::macro_h }]]]
  set ::channel_y0($p) [expr { $::odd_y($p) + $::macro_h }]
  set ::channel_y1($p) $::even_y($p)
  set ::channel_mid($p) [expr { ($::channel_y0($p) + $::channel_y1($p)) / 2 }]
}
