# Boundary timing of the flat routed block at one corner, as records for check_liberty.py

source [file join [file dirname [info script]] liberty_session.tcl]

if {![info exists ::env(VIEW_RECORD)] || $::env(VIEW_RECORD) eq ""} { refuse "VIEW_RECORD is not set" }
set record [open $::env(VIEW_RECORD).new w]
puts $record "corner,$corner"

proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

# port groups
set clock_ports {}
foreach name $clocks {
    foreach source [[get_clocks $name] sources] { dict set clock_ports [get_full_name $source] $name }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[dict exists $clock_ports $name]} {
        if {[get_property $port slew_max_rise] eq ""} { refuse "no slew at clock port $name" }
        puts $record "clock,$name,[dict get $clock_ports $name],[get_property $port slew_max_rise]"
    } elseif {$direction eq "input"} {
        lappend inputs $port
    } elseif {$direction eq "output"} {
        lappend outputs $port
    } elseif {$direction ni {power ground}} {
        refuse "port $name is $direction"
    }
}

# input checks
# The requirement at a pin is data delay less capture clock latency plus the library time, so it does not depend on
# the port budget or the launch clock. The data delay is counted from the first pin inside the block, which leaves
# out the driving cell's delay at the port; a timer adds its own driver at that pin when it reads the model.
# An input that the constraints leave without a budget (scan_en, held by case analysis in the source constraints)
# gets a zero delay against every clock, so that its checks are found as the model writer finds them.
foreach port $inputs {
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} {
        puts $record "constant,$name"
        continue
    }
    set slews [lmap side {max_rise max_fall min_rise min_fall} { get_property $port slew_$side }]
    puts $record "input,$name,[join $slews ,]"
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        foreach clock $clocks { set_input_delay 0.0 -clock $clock -add_delay $port }
        set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
        puts $record "budget,$name,zero against every clock"
    }
    set worst {}
    foreach end $ends {
        set role [$end check_role]
        switch $role {
            setup - recovery { set kind setup }
            hold - removal { set kind hold }
            default { continue }
        }
        set points [get_property $end points]
        if {[llength $points] < 2} { refuse "$name reaches [get_full_name [$end pin]] without a pin between" }
        set data [expr {([get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]) * 1e-9}]
        if {$kind eq "setup"} {
            set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
        } else {
            set value [expr {[$end target_clk_delay] + [$end margin] - $data}]
        }
        set key "[get_name [$end target_clk]],$kind"
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $value [get_full_name [$end pin]]]
        }
    }
    dict for {key item} $worst {
        puts $record "check,$name,$key,[ns [lindex $item 0]],[lindex $item 1]"
    }
}

# clock to output
# Arrivals count from the launching edge at the clock pin, which has no driver, as in the model. A path launched by
# another clock than the one of the port's budget would start from a later edge, so it is refused.
foreach port $outputs {
    set name [get_full_name $port]
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    puts $record "output,$name,[format %.6f $load]"
    foreach clock $clocks {
        foreach side {max min} {
            set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            if {[get_name [$end target_clk]] ne $clock} {
                refuse "$name is launched by $clock but timed against [get_name [$end target_clk]]"
            }
            set start [get_full_name [get_property [lindex [get_property $end points] 0] pin]]
            puts $record "delay,$name,$clock,$side,[ns [$end data_arrival_time]],$start"
        }
    }
}

puts $record "end,$corner"
close $record
file rename -force $::env(VIEW_RECORD).new $::env(VIEW_RECORD)
puts "VIEW flat timing recorded for $corner"
