# Picture of the nets that the metal-only change touched, on the floorplan of its layout

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set touched {}
set list [open $::env(PICTURE_NETS)]
while { [gets $list name] >= 0 } {
  if { $name != "" } {
    lappend touched $name
  }
}
close $list

# Only the macros, the used spares and the touched nets stay.
set used {}
foreach name $touched {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 980 "Net $name of $::env(PICTURE_NETS) is not in $::env(PICTURE_DEF)."
  }
  foreach iterm [$net getITerms] {
    dict set used [[$iterm getInst] getName] 1
  }
}
foreach net [$block getNets] {
  if { [lsearch -exact $touched [$net getName]] < 0 && [lsearch {SIGNAL CLOCK} [$net getSigType]] >= 0 } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [dict exists $used [$inst getName]] } {
    continue
  }
  odb::dbInst_destroy $inst
}

save_image -width 500 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock true} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_FILE)
