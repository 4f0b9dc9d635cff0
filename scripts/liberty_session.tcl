# One corner of the routed block with its extracted parasitics and the view constraints

proc refuse {message} {
    puts "VIEW ERROR $message"
    exit 1
}

foreach name {VIEW_CORNER VIEW_DEF VIEW_SPEF VIEW_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { refuse "$name is not set" }
}
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_name RM_IHPSG13_2P_256x32_c2_bm_bist

# corner libraries
# The kit has its fast SRAM view at -55 C only, next to the cells' -40 C.
switch $corner {
    slow { set views {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} }
    typ { set views {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} }
    fast { set views {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C} }
    default { refuse "unknown corner '$corner', expected slow, typ or fast" }
}
set libraries [list $platform/lib/[lindex $views 0].lib $sram/lib/${macro_name}_[lindex $views 1].lib]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/$macro_name.lef]
foreach file [concat $lefs $libraries [list $::env(VIEW_DEF) $::env(VIEW_SPEF) $::env(VIEW_SDC)]] {
    if {![file readable $file]} { refuse "cannot read $file" }
}

# layout and parasitics
foreach library $libraries {
    if {[catch {read_liberty $library} message]} { refuse "read_liberty $library: $message" }
}
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} { refuse "read_lef $lef: $message" }
}
if {[catch {read_def $::env(VIEW_DEF)} message]} { refuse "read_def: $message" }
if {[ord::get_db_block] eq "NULL"} { refuse "no design in $::env(VIEW_DEF)" }
if {[catch {read_spef $::env(VIEW_SPEF)} message]} { refuse "read_spef: $message" }

# constraints
# The SDC is read after the parasitics, because its port budgets follow the clock arrivals at the registers.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(VIEW_SDC)} message]} { refuse "read_sdc: $message" }
set clocks {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk}
foreach name $clocks {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} { refuse "the constraints define no clock $name" }
    if {![$clock is_propagated]} { refuse "$name is ideal, the clock trees are not propagated" }
}

# A SPEF that timing did not take would pass for a layout without wires.
foreach name $clocks {
    foreach source [[get_clocks $name] sources] {
        if {[[[$source term] net] wire_capacitance [sta::cmd_scene] max] <= 0} {
            refuse "no wire load on the net of $name, the parasitics were not taken"
        }
    }
}
