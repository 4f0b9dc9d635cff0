# Spare cells on the routed database of release 1.2

# The clusters and every spare's site come from the plan that
# scripts/spare_plan.py found on the same layout. Every cell of the release
# keeps its place, and no net of the release gains a pin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design spare_start.odb spare_start.sdc
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
}
set start_nets [llength [$block getNets]]

# plan
set clusters {}
set cells {}
set ties {}
set plan [open $::env(SPARE_PLAN)]
while { [gets $plan line] >= 0 } {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    cluster { lappend clusters [lrange $words 1 end] }
    cell { lappend cells [lrange $words 1 end] }
    tie { lappend ties [lrange $words 1 end] }
  }
}
close $plan
if { ![llength $clusters] || ![llength $cells] || ![llength $ties] } {
  utl::error FLW 970 "The spare plan $::env(SPARE_PLAN) holds no clusters, cells or ties."
}
utl::info FLW 971 "[llength $clusters] clusters, [llength $cells] spare cells and ties, [llength $ties] low ties."

# lift decap and filler
# Each lifted cell that no spare overlaps goes back under its own name and
# in its own place afterwards.
set fill_masters { sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1 }
set lifted {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0 } {
    lappend lifted [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

# spares
# The plan gives the rows' orientations as the DEF writes them.
array set orient_of { N R0 FS MX S R180 FN MY }
set added {}
foreach entry $cells {
  lassign $entry name master x y orient
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if { $cell == "NULL" } {
    utl::error FLW 972 "Could not create $name ($master)."
  }
  $cell setOrient $orient_of($orient)
  $cell setLocation $x $y
  $cell setPlacementStatus FIRM
  lappend added $cell
}

# Every input of a spare gate is tied low, from a tie of its own cluster.
set tie_nets {}
foreach entry $ties {
  set loads [lassign $entry tie_name]
  set tie [$block findInst $tie_name]
  set net [odb::dbNet_create $block "${tie_name}_lo"]
  [$tie findITerm L_LO] connect $net
  foreach load $loads {
    lassign [split $load /] name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if { [$iterm getNet] != "NULL" } {
      utl::error FLW 973 "$load is tied twice."
    }
    $iterm connect $net
  }
  lappend tie_nets $net
}

foreach cell $added {
  foreach iterm [$cell getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] == "NULL" && [[$cell getMaster] getName] != "sg13g2_antennanp" } {
      utl::error FLW 974 "[$cell getName]/[[$iterm getMTerm] getName] is not tied."
    }
  }
}
global_connect

# put back decap and filler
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
utl::info FLW 975 "Put back $returned of [llength $lifted] decap and filler cells; [llength $taken] gave their sites to spares."
set taken_file [open $::env(RESULTS_DIR)/spare_removed_cells.txt w]
puts $taken_file [join [lsort $taken] \n]
close $taken_file

filler_placement -prefix SPARE_FILLER_ $fill_masters
global_connect

# Spares and their tie nets are held from here on, so that no later repair
# or ECO step sizes, moves or removes them.
foreach cell $added {
  $cell setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# nothing of the release moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] && [dict get $start_cells $name] != [$inst getLocation] } {
    utl::warn FLW 976 "$name moved from [dict get $start_cells $name] to [$inst getLocation]."
    incr moved
  }
}
if { $moved } {
  utl::error FLW 977 "$moved cells of the release moved."
}
check_placement -verbose

# routing of the tie nets
# No wire of the release is destroyed. The router moves release wires only
# where a spare's pins now stand in their way.
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_spare_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

set untouched 0
foreach cell $added {
  if { ![$cell isDoNotTouch] } {
    incr untouched
  }
}
if { $untouched } {
  utl::error FLW 978 "$untouched spares lost dont_touch."
}
utl::info FLW 979 "Added [llength $added] spares and ties; nets [expr { [llength [$block getNets]] - $start_nets }] more."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
