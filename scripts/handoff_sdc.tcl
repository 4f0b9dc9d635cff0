# One mode's constraints of the final layout for integration, with the port budgets resolved

foreach name {HANDOFF_DEF HANDOFF_SPEF_DIR HANDOFF_MODE HANDOFF_SDC_IN HANDOFF_SDC_OUT HANDOFF_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "HANDOFF ERROR $name is not set"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set mode $::env(HANDOFF_MODE)

# corners
# All three are loaded at once, so that the helper picks for each clock the
# register nearest the mean arrival at every corner, and one file serves all.
define_corners slow typ fast
foreach {corner cells macro} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C
                              fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$macro.lib
}

# layout and parasitics
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(HANDOFF_DEF)
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$corner.spef
}

# constraints as sign-off reads them, behind the built tree
set ::clock_tree_built 1
cd $::env(HANDOFF_ROOT)
source $::env(HANDOFF_SDC_IN)
if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
    puts "HANDOFF ERROR $::env(HANDOFF_SDC_IN) left no port budget at a mean clock arrival"
    exit 1
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    set arrivals {}
    foreach corner {slow typ fast} {
        lappend arrivals $corner [format %.3f [mean_clock_arrival $clock $corner]]
    }
    puts "HANDOFF $mode $clock reference $pin, mean arrival $arrivals ns"
}

# corrected references
# Where a tree's branches scale apart from corner to corner, no register lies
# near the mean at all three, so the register nearest the mean is off by tens
# of picoseconds at some corner. Sign-off, one corner a session, takes the
# register nearest the mean at that corner, and a port path starts from its
# late arrival for a -max delay and its early one for -min. With HANDOFF_REFERENCE
# corrected, each clock takes instead the register whose early and late
# arrivals stay at the most nearly constant distance from those of sign-off's
# registers over the three corners, and the delays carry the two distances.
set reference [expr {[info exists ::env(HANDOFF_REFERENCE)] ? $::env(HANDOFF_REFERENCE) : "mean"}]
if {$reference ni {mean corrected}} {
    puts "HANDOFF ERROR HANDOFF_REFERENCE is '$reference', expected mean or corrected"
    exit 1
}
proc clean {value} { string map {-0.0000 0.0000} [format %.4f $value] }
set corners {slow typ fast}
set corrections {}
if {$reference eq "corrected"} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock old
        lassign [::clock_arrival::measure $clock] name pins means

        # early and late rising arrivals, in ns
        set arrivals {}
        dict for {pin unused} $pins {
            set vertex [lindex [$pin vertices] 0]
            set times {}
            foreach side {min max} {
                dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
                    lassign $edge edge_clock corner direction
                    if {$edge_clock ne $name || $direction ne "rise"} continue
                    dict lappend times $corner,$side [sta::time_sta_ui $time]
                }
            }
            if {[llength [dict keys $times]] != 2 * [llength $corners]} continue
            set entry {}
            foreach corner $corners {
                dict set entry $corner [list [tcl::mathfunc::min {*}[dict get $times $corner,min]] \
                                            [tcl::mathfunc::max {*}[dict get $times $corner,max]]]
            }
            dict set arrivals [sta::get_full_name $pin] $entry
        }
        if {![dict size $arrivals]} {
            puts "HANDOFF ERROR $clock reaches no register upright at every corner"
            exit 1
        }

        # sign-off's register at each corner alone
        set targets {}
        foreach corner $corners {
            set mean [sta::time_sta_ui [dict get $means $corner]]
            set ranked {}
            dict for {pin entry} $arrivals {
                lassign [dict get $entry $corner] early late
                lappend ranked [list [expr {abs(($early + $late) / 2 - $mean)}] $pin]
            }
            set pick [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
            dict set targets $corner [dict get $arrivals $pick $corner]
            puts "HANDOFF $mode $clock $corner alone reference $pick"
        }

        # the register that follows them best
        set best {}
        dict for {pin entry} $arrivals {
            set shifts {}
            set spread 0
            foreach side {0 1} {
                set gaps [lmap corner $corners {
                    expr {[lindex [dict get $targets $corner] $side] - [lindex [dict get $entry $corner] $side]}
                }]
                set low [tcl::mathfunc::min {*}$gaps]
                set high [tcl::mathfunc::max {*}$gaps]
                set spread [expr {max($spread, $high - $low)}]
                lappend shifts [expr {($high + $low) / 2}]
            }
            set size [expr {abs([lindex $shifts 0]) + abs([lindex $shifts 1])}]
            if {$best eq "" || $spread < [lindex $best 0] - 1e-9
                || (abs($spread - [lindex $best 0]) <= 1e-9 && $size < [lindex $best 1])} {
                set best [list $spread $size $pin $shifts]
            }
        }
        lassign $best spread size new shifts
        set shifts [lmap shift $shifts { clean $shift }]
        set left {}
        foreach corner $corners {
            foreach side {0 1} {
                lappend left [clean [expr {[lindex [dict get $arrivals $new $corner] $side] + [lindex $shifts $side]
                                           - [lindex [dict get $targets $corner] $side]}]]
            }
        }
        dict set corrections $old [list $clock $new {*}$shifts $left]
        puts "HANDOFF $mode $clock corrected reference $new, early [format %+.4f [lindex $shifts 0]] ns and late\
              [format %+.4f [lindex $shifts 1]] ns, then off by $left ns (early and late at $corners)"
    }
}

# written file
# write_sdc opens with a banner of its own, which gives way to the
# file's own first lines.
set written $::env(HANDOFF_SDC_OUT).written
write_sdc -no_timestamp $written
set reader [open $written r]
set lines [split [string trimright [read $reader] \n] \n]
close $reader
file delete $written
if {![string match "*Created by write_sdc*" [lindex $lines 1]]} {
    puts "HANDOFF ERROR write_sdc wrote no banner"
    exit 1
}
set body [lrange $lines 3 end]

# A corrected reference moves a delay by the distance of the arrival that
# it counts from, the late one for -max and the early one for -min. Input
# delays move with the distance and output delays against it.
if {[dict size $corrections]} {
    set moved 0
    set lines $body
    set body {}
    foreach line $lines {
        if {[string first -reference_pin $line] < 0} {
            lappend body $line
            continue
        }
        if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9]+\.[0-9]+) (.* -reference_pin \[get_pins \{)([^\}]+)(\}\].*)$} \
                  $line -> command value head old tail]
            || [regexp -all { -(min|max) } "$head$tail "] != 1} {
            puts "HANDOFF ERROR unparsed reference: $line"
            exit 1
        }
        if {![dict exists $corrections $old]} {
            puts "HANDOFF ERROR no corrected reference for $old"
            exit 1
        }
        lassign [dict get $corrections $old] clock new early late
        if {[string first "-clock \[get_clocks \{$clock\}\]" $head] < 0} {
            puts "HANDOFF ERROR $old serves another clock than $clock: $line"
            exit 1
        }
        set input [expr {$command eq "set_input_delay"}]
        set max [regexp { -max } "$head$tail "]
        set shift [expr {$max ? $late : $early}]
        set sign [expr {$input ? 1 : -1}]
        incr moved
        lappend body [format "%s %.4f %s%s%s" $command [expr {$value + $sign * $shift}] $head $new $tail]
    }
    puts "HANDOFF $mode $moved delays moved to corrected references"
}

set source_name [file tail $::env(HANDOFF_SDC_IN)]
set writer [open $::env(HANDOFF_SDC_OUT) w]
puts $writer "# pwlc $mode mode for integration, generated by make handoff-sdc from constraints/$source_name"
puts $writer "# and the final layout (scripts/handoff_sdc.tcl); do not edit"
puts $writer "#"
if {[dict size $corrections]} {
    puts $writer "# Clocks are propagated through the block's own trees."
    puts $writer "# Sign-off counts each port budget from the register nearest the mean clock"
    puts $writer "# arrival at the corner it times, a -max delay from its late arrival and a -min"
    puts $writer "# delay from its early one. Each delay below counts from the register named by"
    puts $writer "# -reference_pin instead, whose arrivals keep nearly one distance from those at"
    puts $writer "# the slow, typical and fast corners. That distance is added to input delays and"
    puts $writer "# taken from output delays:"
    dict for {old entry} $corrections {
        lassign $entry clock new early late left
        set worst [tcl::mathfunc::max {*}[lmap value $left { expr {abs($value)} }]]
        puts $writer "#   $clock: early [format %+.4f $early] ns, late [format %+.4f $late] ns, within\
                      [format %.4f $worst] ns at every corner"
    }
} else {
    puts $writer "# Clocks are propagated through the block's own trees. A port budget counts from"
    puts $writer "# the clock arrival at the register named by -reference_pin, the one nearest the"
    puts $writer "# mean arrival of its clock at the slow, typical and fast corners alike."
}
puts $writer [join $body \n]
close $writer
puts "HANDOFF $mode constraints written"
