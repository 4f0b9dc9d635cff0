# Keep-out, scan flops and placement regions, once the floorplan is made

source [file join [file dirname [info script]] geometry.tcl]

# keep-out corner
create_blockage -region $::keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    create_obstruction -region $::keepout -layer [$layer getName]
  }
}

source [file join [file dirname [info script]] scan_swap.tcl]

# capture flops
# Each lane's capture register is fenced into a box beside its pin group,
# at most 30 um from the west edge, so that data and clock wires stay short
# and alike across the twelve bits.
set depth 30.0
set half_height 28.0
for { set p 0 } { $p < 4 } { incr p } {
  set region [odb::dbRegion_create $::block capture$p]
  set y $::channel_mid($p)
  odb::dbBox_create $region [to_dbu $::core_x0] [to_dbu [expr { $y - $half_height }]] \
    [to_dbu [expr { $::core_x0 + $depth }]] [to_dbu [expr { $y + $half_height }]]
  set pattern [format {^u_lane%d[./]capture(_reg)?\\?\[?[0-9]} $p]
  set count 0
  foreach inst [$::block getInsts] {
    if { [regexp $pattern [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
      $region addInst $inst
      incr count
    }
  }
  if { $count != 12 } {
    utl::error FLW 903 "Lane $p has $count capture flops, expected 12."
  }
}

# placement regions
# Left alone, the placer put two of the four interpolators west of the macro
# column and spread the banks into the east strip. Regions hold each group
# where the data flow puts it, for global placement only (release.tcl).
# The placer keeps all other cells out of a region, and synthesis gives
# logic cells no unit names, so a region takes its registers by name and the
# logic in their input cones. A cone shared by two regions goes to the one
# listed first, which keeps it from being pushed out of both.
set ::regions {}
proc region { name box patterns } {
  lappend ::regions [list $name $box $patterns]
}

# Each channel takes its bank and the slope stage of its interpolator (the
# registers of edges 6 and 7 and the slope fraction that feeds them). The
# rest of the interpolator goes east of the macros, clear of the edge where
# the output buffers sit.
set east_x0 [expr { $::macro_x1 + 10 }]
set east_x1 [expr { $::core_x1 - 15 }]
for { set p 0 } { $p < 4 } { incr p } {
  set bank [format {^u_bank%d[./]} $p]
  set slope [format {^u_interp%d[./]((slope|base|lower|rise)_\w+_[67]|fs_[3-5])(\\?\[|\$|$)} $p]
  region channel$p [list $::macro_x $::channel_y0($p) $::macro_x1 $::channel_y1($p)] [list $bank $slope]
}
for { set p 0 } { $p < 4 } { incr p } {
  set stripe_y0 [expr { $::core_y0 + $p * $::stripe_h }]
  region east$p [list $east_x0 $stripe_y0 $east_x1 [expr { $stripe_y0 + $::stripe_h }]] \
    [list [format {^u_interp%d[./]} $p]]
}

# updater, at mid height beside the macro column
# It reads the indexers and interpolators of all four stripes and writes all
# four banks. The east strip, which the floorplan first gave it, is half
# full with the interpolators already and has no room for its logic.
set updater_height 800.0
set middle [expr { ($::core_y0 + $::core_y1) / 2 }]
region updater [list [expr { $::macro_x - 250 }] [expr { $middle - $updater_height / 2 }] \
  [expr { $::macro_x - 10 }] [expr { $middle + $updater_height / 2 }]] [list {^u_updater[./]}]

# ring node, north-west under its pins
set ring_height 300.0
set ring_y1 [expr { $::core_y1 - 15 }]
region ring [list $::core_x0 [expr { $ring_y1 - $ring_height }] $::macro_x $ring_y1] [list {^u_ring[./]}]

# registers by name
set stop {^(sg13g2_(s?df|dl|slgcp)|RM_)}
foreach entry $::regions {
  lassign $entry name box patterns
  set members($name) {}
  foreach inst [$::block getInsts] {
    set id [$inst getId]
    if { [info exists owner($id)] || [$inst getRegion] != "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    foreach pattern $patterns {
      if { [regexp $pattern [$inst getName]] } {
        lappend members($name) $inst
        set owner($id) $name
        break
      }
    }
  }
  if { [llength $members($name)] == 0 } {
    utl::error FLW 904 "Region $name matches no register."
  }
}

# logic in their input cones
foreach entry $::regions {
  set name [lindex $entry 0]
  set cone($name) {}
  set queue {}
  foreach inst $members($name) {
    set data [$inst findITerm D]
    if { $data != "NULL" } {
      lappend queue $data
    }
  }
  array unset seen
  for { set i 0 } { $i < [llength $queue] } { incr i } {
    set net [[lindex $queue $i] getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      set id [$inst getId]
      if { ![$driver isOutputSignal] || [info exists seen($id)] } {
        continue
      }
      set seen($id) 1
      if { [regexp $stop [[$inst getMaster] getName]] || [$inst getRegion] != "NULL" } {
        continue
      }
      if { ![info exists owner($id)] } {
        set owner($id) $name
        lappend cone($name) $inst
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend queue $input
        }
      }
    }
  }
}

foreach entry $::regions {
  lassign $entry name box
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value $box { to_dbu $value }]
  set area 0.0
  foreach inst [concat $members($name) $cone($name)] {
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr { $area + [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
  }
  lassign $box x0 y0 x1 y1
  utl::info FLW 905 [format "Region %s holds %d cells, %.0f um2 in a box of %.0f um2." $name \
    [expr { [llength $members($name)] + [llength $cone($name)] }] $area [expr { ($x1 - $x0) * ($y1 - $y0) }]]
}
