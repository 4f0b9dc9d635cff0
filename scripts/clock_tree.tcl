# Clock arrival at every sink of every clock of one corner, as records for the clock tree figures

source [file join [file dirname [info script]] read_layout.tcl]

set record [open $::env(TIMING_RECORD) w]
puts $record "corner,$corner"
puts $record "parasitics,$parasitics"

set macros [llength [get_cells -quiet -filter "ref_name == $macro_name" *]]
puts $record "macros,$macros"

foreach name $clocks {
    set network [clock_network $name]
    require_tree $name $network
    set depths [lmap sink [dict get $network sinks] { lindex $sink 1 }]
    puts $record [format "clock,%s,%d,%d,%d,%d,%d" $name [llength $depths] [dict get $network buffers] \
        [dict get $network gates] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    foreach sink [dict get $network sinks] {
        set pin [lindex $sink 0]
        set macro [expr {[get_property [$pin instance] ref_name] eq $macro_name}]
        puts $record [format "sink,%s,%s,%d,%.6f,%.6f" $name [get_full_name $pin] $macro [arrival $pin min] [arrival $pin max]]
    }
}

puts $record "end,$corner"
close $record
