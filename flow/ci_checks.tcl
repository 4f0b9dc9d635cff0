# Constraint, macro and supply checks of one saved stage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set failures 0

proc fault { message } {
  puts "CHECK FAIL $message"
  incr ::failures
}

# constraints as written
# The stage's own SDC has lost whatever matched nothing, so the source file
# alone is read, and its warnings are judged from this run's log.
puts "CHECK reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "CHECK read done"
source $::env(PLATFORM_DIR)/setRC.tcl

if { ![check_setup -unconstrained_endpoints -no_clock] } {
  fault "unconstrained endpoints or unclocked registers"
}

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    fault "$name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fault "$name is off the manufacturing grid"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fault "$name leaves the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fault "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]
         && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax] } {
      fault "$name lies on row [$row getName]"
      break
    }
  }
  lappend macros $inst
}
if { [llength $macros] != 8 } {
  fault "found [llength $macros] macros, expected 8"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
# Before legalization cells sit off their rails, so the grid is then
# checked as at the floorplan.
set grid_args {}
if { [regexp {^(2_|3_[1-4])} $::env(CHECK_STAGE)] } {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net {*}$grid_args } message] } {
    fault "supply $net: $message"
  }
}

write_def $::env(RESULTS_DIR)/$::env(CHECK_STAGE).def
write_verilog $::env(RESULTS_DIR)/$::env(CHECK_STAGE).v

if { $failures } {
  puts "CHECK $failures faults"
  exit 1
}
puts "CHECK no faults"
