# Table macros, two per stripe

source [file join [file dirname [info script]] geometry.tcl]

set placed 0
foreach inst [$::block getInsts] {
  if { [$inst getMaster] != $::sram_master } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {^u_bank([0-3])[./]u_(even|odd)[./]u_macro$} $name -> phase kind] } {
    utl::error FLW 901 "Macro $name matches no table position."
  }

  # odd rows below with pins up, even rows above with pins down
  if { $kind == "odd" } {
    set orient MX
    set y $::odd_y($phase)
  } else {
    set orient R0
    set y $::even_y($phase)
  }
  place_macro -macro_name $name -location [list $::macro_x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}

if { $placed != 8 } {
  utl::error FLW 902 "Found $placed table macros, expected 8."
}
