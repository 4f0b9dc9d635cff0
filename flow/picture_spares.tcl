# Picture of the spare cells, on the floorplan of their layout

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only the macros and the spares stay, so that the clusters stand out.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    incr kept
    continue
  }
  odb::dbInst_destroy $inst
}
if { !$kept } {
  utl::error FLW 980 "No spare cells in $::env(PICTURE_DEF)."
}

save_image -width 500 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_FILE)
