# Worst slacks of the final layout under the source constraints (openroad, on
# the DEF) or under the hand-off constraints (sta, on the netlist), at one
# corner or at several in one session

foreach name {CHECK_SIDE CHECK_CORNERS CHECK_SPEF_DIR CHECK_SDC CHECK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CHECK ERROR $name is not set"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
set corners $::env(CHECK_CORNERS)
foreach corner $corners {
    if {![dict exists $views $corner]} {
        puts "CHECK ERROR unknown corner $corner"
        exit 1
    }
}

# libraries
# A single corner is read as sign-off reads it, without named corners.
set joint [expr {[llength $corners] > 1}]
if {$joint} { define_corners {*}$corners }
foreach corner $corners {
    lassign [dict get $views $corner] cells macro
    set where [expr {$joint ? [list -corner $corner] : {}}]
    read_liberty {*}$where $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty {*}$where $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$macro.lib
}

# layout and parasitics
if {$::env(CHECK_SIDE) eq "source"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    read_def $::env(CHECK_DEF)
} else {
    read_verilog $::env(CHECK_NETLIST)
    link_design pwlc
}
foreach corner $corners {
    set spef $::env(CHECK_SPEF_DIR)/$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef {*}[expr {$joint ? [list -corner $corner] : {}}] $spef
    sta::set_path_divider /
}
report_parasitic_annotation

# constraints
# The source constraints source the sign-off helper themselves and are read
# behind the built tree, as sign-off reads them. The hand-off file is plain SDC.
cd $::env(CHECK_ROOT)
puts "CHECK reading $::env(CHECK_SDC)"
if {$::env(CHECK_SIDE) eq "source"} {
    set ::clock_tree_built 1
    source $::env(CHECK_SDC)
} else {
    read_sdc $::env(CHECK_SDC)
}
puts "CHECK read done"

# worst slacks, overall and on paths through the ports
proc worst {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return none }
    return [format %.4f [sta::time_sta_ui $worst]]
}
foreach corner $corners {
    set scene [expr {$joint ? [list -scenes $corner] : {}}]
    foreach side {max min} name {setup hold} {
        puts "CHECK $corner $name [worst $side {*}$scene]"
        puts "CHECK $corner ${name}_from_inputs [worst $side {*}$scene -from [all_inputs -no_clocks]]"
        puts "CHECK $corner ${name}_to_outputs [worst $side {*}$scene -to [all_outputs]]"
    }
}
puts "CHECK done"
