# Metal-only change on the routed database of release 1.4
# The spares, nets and pins come from the plan that scripts/metal_plan.py
# found on the same start. No cell is added, removed, moved or resized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_start.odb metal_start.sdc

global_route -start_incremental

set block [ord::get_db_block]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# plan
set steps {}
set used {}
set chain {}
set plan [open $::env(METAL_PLAN)]
while { [gets $plan line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] == "" } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    expect - net - join { lappend steps $words }
    used { dict set used [lindex $words 1] [lrange $words 3 end] }
    chain { set chain [lrange $words 1 end] }
    default { utl::error FLW 980 "Unknown plan line: $line" }
  }
}
close $plan
if { ![llength $steps] || ![dict size $used] || [llength $chain] != 4 } {
  utl::error FLW 981 "The plan $::env(METAL_PLAN) holds no steps, no used spares or no chain."
}

proc plan_iterm { block name pin } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 982 "Instance $name of the plan is not in the start."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 983 "$name has no pin $pin."
  }
  return $iterm
}

proc net_name { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return "-"
  }
  return [$net getName]
}

# Everything that the plan names must stand in the start as the plan saw
# it, before anything changes.
set planned_nets {}
foreach step $steps {
  lassign $step kind name pin net
  switch -- $kind {
    expect {
      set iterm [plan_iterm $block $name $pin]
      if { [net_name $iterm] != $net && ![dict exists $planned_nets $net] } {
        utl::error FLW 984 "$name/$pin is on [net_name $iterm], the plan expects $net."
      }
    }
    net {
      if { [$block findNet $name] != "NULL" } {
        utl::error FLW 985 "Net $name exists already."
      }
      dict set planned_nets $name 1
    }
    join {
      plan_iterm $block $name $pin
      if { ![dict exists $planned_nets $net] && [$block findNet $net] == "NULL" } {
        utl::error FLW 986 "Net $net of the plan is not in the start."
      }
    }
  }
}
foreach name $chain {
  plan_iterm $block $name SCD
}
utl::info FLW 987 "Plan: [llength $steps] steps, [dict size $used] spares, chain [join $chain { -> }]."

# changes
# Spares, ties and tie nets are dont_touch, which odb honours on connect,
# so the flag is lifted for the change and set again afterwards.
set touched {}
set held_nets {}
foreach step $steps {
  lassign $step kind name pin net
  switch -- $kind {
    expect {
      set iterm [plan_iterm $block $name $pin]
      if { [net_name $iterm] != $net } {
        utl::error FLW 988 "$name/$pin is on [net_name $iterm] at its change, the plan expects $net."
      }
    }
    net {
      odb::dbNet_create $block $name
    }
    join {
      set iterm [plan_iterm $block $name $pin]
      set inst [$iterm getInst]
      set old [$iterm getNet]
      if { $old != "NULL" } {
        lappend touched [$old getName]
        if { [$old isDoNotTouch] } {
          $old setDoNotTouch 0
          lappend held_nets [$old getName]
        }
      }
      set target [$block findNet $net]
      lappend touched $net
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $target
    }
  }
}
set touched [lsort -unique $touched]

# used spares
# Every spare that the change connects must be on the plan's list, and
# every listed spare must be connected.
set joined {}
foreach step $steps {
  if { [lindex $step 0] == "join" && [string match "spare_*" [lindex $step 1]] } {
    dict set joined [lindex $step 1] 1
  }
}
foreach name [dict keys $joined] {
  if { ![dict exists $used $name] } {
    utl::error FLW 989 "$name is connected but not on the list of used spares."
  }
}
set used_file [open $::env(RESULTS_DIR)/metal_used_spares.txt w]
puts $used_file "# spares used by the metal-only change (flow/eco_metal.tcl, plan from scripts/metal_plan.py); not edited by hand"
foreach name [lsort [dict keys $used]] {
  if { ![dict exists $joined $name] } {
    utl::error FLW 990 "$name is listed as used but not connected."
  }
  set inst [$block findInst $name]
  puts $used_file "$name [[$inst getMaster] getName] [dict get $used $name]"
}
close $used_file

foreach inst [$block getInsts] {
  if { [string match "spare_*" [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] > 0 } {
    $net setDoNotTouch 1
  }
}

# chain order
# A feeds the first stage, whose output feeds only the second stage's data
# and scan data, and the second stage feeds B. A must not be a stage of a
# synchronizer other than its last.
lassign $chain chain_a first second chain_b
if { [regexp {(^|\.)u_\w*(sync|reset)\w*\.(meta|stage1)} $chain_a] } {
  utl::error FLW 991 "$chain_a is a first stage of a synchronizer."
}
proc scan_source { block iterm } {
  set net [$iterm getNet]
  for { set hops 0 } { $hops < 8 } { incr hops } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set first_scd [plan_iterm $block $first SCD]
if { [scan_source $block $first_scd] != $chain_a } {
  utl::error FLW 992 "$first takes scan data from [scan_source $block $first_scd], not $chain_a."
}
set meta [[plan_iterm $block $first Q] getNet]
set meta_sinks {}
foreach iterm [$meta getITerms] {
  if { [$iterm isInputSignal] } {
    lappend meta_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if { [lsort $meta_sinks] != [lsort [list $second/D $second/SCD]] } {
  utl::error FLW 993 "The first stage drives $meta_sinks, not only $second."
}
if { [[plan_iterm $block $second D] getNet] != $meta } {
  utl::error FLW 994 "$second does not take the first stage."
}
if { [scan_source $block [plan_iterm $block $chain_b SCD]] != $second } {
  utl::error FLW 995 "$chain_b does not take scan data from $second."
}
utl::info FLW 996 "Chain order checked: [join $chain { -> }]."

# fanout
set over 0
foreach name $touched {
  set net [$block findNet $name]
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr sinks
    }
  }
  if { $sinks > 8 } {
    utl::warn FLW 997 "$name has $sinks sinks."
    incr over
  }
}
if { $over } {
  utl::error FLW 998 "$over touched nets exceed the fanout limit."
}

# nothing moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if { ![dict exists $start_cells $name] || [dict get $start_cells $name] != $now } {
    incr changed
  }
}
if { $changed || [dict size $start_cells] != [llength [$block getInsts]] } {
  utl::error FLW 999 "$changed cells were added, moved or resized."
}

# routing
# Only the touched nets lose their wires. Antenna repair stays off, since a
# diode cannot be added in metal.
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_metal_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

set touched_file [open $::env(RESULTS_DIR)/metal_touched_nets.txt w]
puts $touched_file [join $touched \n]
close $touched_file

set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_metal_antenna.rpt]
utl::info FLW 1000 "Touched [llength $touched] nets; antenna violations after routing: $violations."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
