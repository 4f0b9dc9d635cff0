# Liberty timing model of the routed block at one corner

source [file join [file dirname [info script]] liberty_session.tcl]

if {![info exists ::env(VIEW_LIB)] || $::env(VIEW_LIB) eq ""} { refuse "VIEW_LIB is not set" }
write_timing_model -library_name pwlc_$corner -cell_name pwlc $::env(VIEW_LIB)
puts "VIEW model written for $corner"
