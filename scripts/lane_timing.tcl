# Lane capture arrivals of one corner, as records for the timing sheet

source [file join [file dirname [info script]] read_layout.tcl]

set record [open $::env(TIMING_RECORD) w]
puts $record "corner,$corner"
puts $record "parasitics,$parasitics"

# capture flops by lane and bit
# Tie cells made for a flop carry its name too, so only registers count.
set capture {}
foreach instance [get_cells *] {
    if {![regexp {^u_lane([0-3])[./]capture(?:_reg)?\\?\[([0-9]+)\\?\]} [get_full_name $instance] -> lane bit]} continue
    set clock_pin [$instance find_pin CLK]
    if {$clock_pin eq "NULL" || ![get_property [$clock_pin liberty_port] is_register_clock]} continue
    dict lappend capture $lane [list $bit $instance]
}

foreach lane {0 1 2 3} {
    set clock fclk$lane
    set network [clock_network $clock]
    require_tree $clock $network

    # insertion over every flop of the lane
    set insertion 0
    set latest ""
    foreach sink [dict get $network sinks] {
        set pin [lindex $sink 0]
        set late [arrival $pin max]
        if {$latest eq "" || $late > $insertion} {
            set insertion $late
            set latest [get_full_name $pin]
        }
    }
    puts $record [format "lane,%d,%.6f,%s,%d,%d" $lane $insertion $latest \
        [llength [dict get $network sinks]] [dict get $network buffers]]

    # port to D and fclk to CLK of each capture flop
    # The data arrival is counted from the port, so the external input delay, equal on every bit, drops out.
    set flops [expr {[dict exists $capture $lane] ? [dict get $capture $lane] : {}}]
    if {[llength $flops] != 12} { refuse "lane $lane has [llength $flops] capture flops, expected 12" }
    foreach item [lsort -integer -index 0 $flops] {
        lassign $item bit instance
        set name [get_full_name $instance]
        set port [get_ports -quiet "lane${lane}_data\[$bit\]"]
        set data_pin [$instance find_pin D]
        set clock_pin [$instance find_pin CLK]
        if {$port eq "" || $data_pin eq "NULL" || $clock_pin eq "NULL"} { refuse "$name lacks its port, D or CLK" }
        set data {}
        foreach end [find_timing_paths -from $port -to $data_pin -path_delay min_max] {
            if {[get_name [get_property $end endpoint_clock]] ne $clock} {
                refuse "$name/D is checked against [get_name [get_property $end endpoint_clock]], not $clock"
            }
            set points [get_property $end points]
            set start [get_property [lindex $points 0] arrival]
            set stop [get_property [lindex $points end] arrival]
            dict set data [$end min_max] [expr {$stop - $start}]
        }
        if {![dict exists $data max] || ![dict exists $data min]} {
            refuse "no timed path from lane${lane}_data\[$bit\] to $name/D"
        }
        puts $record [format "flop,%d,%d,%s,%.6f,%.6f,%.6f,%.6f" $lane $bit $name \
            [dict get $data max] [dict get $data min] [arrival $clock_pin max] [arrival $clock_pin min]]
    }
}

puts $record "end,$corner"
close $record
