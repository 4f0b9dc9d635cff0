# Placed design: DEF and netlist for later checks, area and timing reports

source [file join [file dirname [info script]] geometry.tcl]

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# cell area by place
set macro_area 0.0
set cell_area 0.0
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  set area [expr { [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set box [$inst getBBox]
  set x [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  for { set p 0 } { $p < 4 } { incr p } {
    if { $x > $::macro_x && $x < $::macro_x1 && $y > $::channel_y0($p) && $y < $::channel_y1($p) } {
      set channel_area($p) [expr { [info exists channel_area($p)] ? $channel_area($p) + $area : $area }]
    }
  }
}

# row area of each channel
foreach row [$::block getRows] {
  set box [$row getBBox]
  set y [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set x0 [expr { max([to_um [$box xMin]], $::macro_x) }]
  set x1 [expr { min([to_um [$box xMax]], $::macro_x1) }]
  if { $x1 <= $x0 } {
    continue
  }
  for { set p 0 } { $p < 4 } { incr p } {
    if { $y > $::channel_y0($p) && $y < $::channel_y1($p) } {
      set height [to_um [expr { [$box yMax] - [$box yMin] }]]
      set row_area($p) [expr { [info exists row_area($p)] ? $row_area($p) + ($x1 - $x0) * $height : ($x1 - $x0) * $height }]
    }
  }
}

lassign $::keepout kx0 ky0 kx1 ky1
set core_area [expr { ($::core_x1 - $::core_x0) * ($::core_y1 - $::core_y0) }]
set keepout_area [expr { ($kx1 - $::core_x0) * ($ky1 - $::core_y0) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area) }]

set report [open $::env(REPORTS_DIR)/3_place_floorplan.rpt w]
puts $report [format "cell area          %10.0f um2" $cell_area]
puts $report [format "macro area         %10.0f um2" $macro_area]
puts $report [format "core less keep-out %10.0f um2" [expr { $core_area - $keepout_area }]]
puts $report [format "utilization        %10.1f %%" $utilization]
puts $report ""
puts $report "macro                    x_um      y_um  orient"
foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [$::block getInsts]] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $report [format "%-22s %8.2f %9.2f  %s" [$inst getName] [to_um [$box xMin]] [to_um [$box yMin]] [$inst getOrient]]
  }
}
puts $report ""
puts $report "channel  y0_um    y1_um    cells_um2  rows_um2   density_%"
for { set p 0 } { $p < 4 } { incr p } {
  set cells [expr { [info exists channel_area($p)] ? $channel_area($p) : 0.0 }]
  puts $report [format "%-7d %8.1f %8.1f %10.0f %10.0f %8.1f" $p $::channel_y0($p) $::channel_y1($p) \
    $cells $row_area($p) [expr { 100.0 * $cells / $row_area($p) }]]
}

# static drop at the slow corner
# Activity is the tool's default until a workload gives one, so this is an
# early estimate against the 3% budget.
puts $report ""
puts $report "supply  worst_drop_mV  drop_%  at"
foreach { net supply } { VDD 1.08 VSS 0.0 } {
  set file $::env(REPORTS_DIR)/3_place_ir_$net.csv
  analyze_power_grid -net $net -corner slow -voltage_file $file
  set csv [open $file]
  gets $csv
  set worst 0.0
  set where {}
  while { [gets $csv line] >= 0 } {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr { abs($volts - $supply) }]
    if { $drop > $worst } {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $csv
  puts $report [format "%-7s %13.2f %7.2f  %s" $net [expr { 1000 * $worst }] [expr { 100 * $worst / 1.08 }] $where]
}
close $report

# slow corner timing
set failing [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
set tns 0.0
foreach path_end $failing {
  set tns [expr { $tns + [get_property $path_end slack] }]
}
set worst {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1] {
  lappend worst [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end endpoint]]
}
set worst [lrange [lsort -real -index 0 $worst] 0 9]

set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
set report [open $report_file w]
puts $report [format "worst setup slack %8.3f ns" [lindex $worst 0 0]]
puts $report [format "setup TNS         %8.3f ns" $tns]
puts $report [format "failing endpoints %8d" [llength $failing]]
puts $report ""
puts $report "slack_ns  startpoint -> endpoint"
foreach path $worst {
  puts $report [format "%8.3f  %s -> %s" {*}[lrange $path 0 2]]
}
puts $report ""
close $report
report_checks -path_delay max -corner slow -to [lindex $worst 0 3] -fields {slew cap fanout} -digits 3 >> $report_file
