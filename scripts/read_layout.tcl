# Layout, libraries, constraints and parasitics of one corner, and the clock tree walk

proc refuse {message} {
    puts "TIMING ERROR $message"
    exit 1
}

foreach name {TIMING_CORNER TIMING_DEF TIMING_SDC TIMING_RECORD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { refuse "$name is not set" }
}
set corner $::env(TIMING_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_name RM_IHPSG13_2P_256x32_c2_bm_bist

# corner libraries
# The kit has its fast SRAM view at -55 C only, next to the cells' -40 C.
switch $corner {
    slow {
        set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/${macro_name}_slow_1p08V_125C.lib]
    }
    fast {
        set libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/lib/${macro_name}_fast_1p32V_m55C.lib]
    }
    default { refuse "unknown corner '$corner', expected slow or fast" }
}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/$macro_name.lef]
foreach file [concat $lefs $libraries [list $::env(TIMING_DEF) $::env(TIMING_SDC)]] {
    if {![file readable $file]} { refuse "cannot read $file" }
}

# layout
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} { refuse "read_lef $lef: $message" }
}
foreach library $libraries {
    if {[catch {read_liberty $library} message]} { refuse "read_liberty $library: $message" }
}
if {[catch {read_def $::env(TIMING_DEF)} message]} { refuse "read_def: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { refuse "no design in $::env(TIMING_DEF)" }

# constraints
set ::clock_tree_built 1
if {[catch {read_sdc $::env(TIMING_SDC)} message]} { refuse "read_sdc: $message" }
set clocks {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk}
foreach name $clocks {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} { refuse "the constraints define no clock $name" }
    if {![$clock is_propagated]} { refuse "no clock tree propagated: $name is ideal" }
    if {[lindex [$clock waveform] 0] != 0} { refuse "$name does not rise at time zero" }
}

# parasitics
# A partly routed layout is refused, because extraction would leave the open nets without any wire load.
set parasitics auto
if {[info exists ::env(TIMING_PARASITICS)] && $::env(TIMING_PARASITICS) ne ""} { set parasitics $::env(TIMING_PARASITICS) }
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    if {[catch {read_spef $::env(TIMING_SPEF)} message]} { refuse "read_spef: $message" }
    set parasitics "spef $::env(TIMING_SPEF)"
} else {
    if {$parasitics eq "auto"} {
        set routed 0
        set open {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$net getITermCount] + [$net getBTermCount] < 2} continue
            if {[$net getWire] ne "NULL"} { incr routed } else { lappend open [$net getName] }
        }
        if {$routed == 0} {
            set parasitics placement
        } elseif {![llength $open]} {
            set parasitics extraction
        } else {
            refuse "partly routed layout, [llength $open] nets have no wires (first [lindex $open 0])"
        }
    }
    switch $parasitics {
        placement {
            source $platform/setRC.tcl
            estimate_parasitics -placement
        }
        extraction {
            define_process_corner -ext_model_index 0 X
            if {[catch {extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules} message]} {
                refuse "extract_parasitics: $message"
            }
            # Extraction fills the database only, and timing sees the result once it is read back as SPEF.
            set spef [file rootname $::env(TIMING_RECORD)].spef
            write_spef $spef
            if {[catch {read_spef $spef} message]} { refuse "read_spef $spef: $message" }
        }
        default { refuse "unknown parasitics '$parasitics', expected auto, placement or extraction" }
    }
}

# Parasitics that timing did not take would pass for a layout with no wires, so every clock's port net must show a
# wire load.
foreach name $clocks {
    foreach source [[get_clocks $name] sources] {
        if {[[[$source term] net] wire_capacitance [sta::cmd_scene] max] <= 0} {
            refuse "no wire load on the net of $name, the parasitics were not taken"
        }
    }
}

# clock tree walk
# Buffers, inverters and clock gates pass the clock on. A register clock pin, macro clock pins included, is a sink.
# Each sink keeps the number of buffers above it, and a sink with none hangs straight off the port or a gate.
proc clock_network {name} {
    set sinks {}
    set buffers 0
    set gates 0
    set front {}
    foreach source [[get_clocks $name] sources] { lappend front [list [[$source term] net] 0 0] }
    while {[llength $front]} {
        set front [lassign $front item]
        lassign $item net depth inversions
        if {$net eq "NULL" || $net eq ""} continue
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_load] || [$pin is_top_level_port]} continue
            set port [$pin liberty_port]
            set instance [$pin instance]
            set cell [$instance liberty_cell]
            if {$port eq "NULL" || $cell eq "NULL"} {
                refuse "[get_full_name $pin] on the $name tree has no Liberty view"
            }
            # Antenna diodes that the router adds to clock nets load them but drive nothing.
            if {[string match sg13g2_antenna* [$cell name]]} continue
            if {[get_property $port is_register_clock]} {
                if {$inversions % 2} { refuse "$name reaches [get_full_name $pin] inverted" }
                lappend sinks [list $pin $depth]
                continue
            }
            if {[$cell is_buffer] || [$cell is_inverter]} {
                incr buffers
                set next [expr {$depth + 1}]
                set flip [expr {$inversions + [$cell is_inverter]}]
            } elseif {[get_property $port is_clock]} {
                incr gates
                set next $depth
                set flip $inversions
            } else {
                refuse "$name reaches [get_full_name $pin] of [$cell name], which is neither a sink nor a tree cell"
            }
            set outputs [$instance pin_iterator]
            while {[$outputs has_next]} {
                set output [$outputs next]
                if {[$output is_driver]} { lappend front [list [$output net] $next $flip] }
            }
            $outputs finish
        }
        $pins finish
    }
    return [dict create sinks $sinks buffers $buffers gates $gates]
}

proc require_tree {name network} {
    set bare 0
    foreach sink [dict get $network sinks] {
        if {[lindex $sink 1] == 0} { incr bare }
    }
    if {![llength [dict get $network sinks]]} { refuse "$name reaches no sink" }
    if {$bare} {
        refuse "no clock tree: $bare of [llength [dict get $network sinks]] $name sinks have no buffer above them"
    }
}

proc arrival {pin side} {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        refuse "no $side arrival at [get_full_name $pin]"
    }
    return $time
}
