# Abstract and netlists of the final layout for the hand-off

foreach name {HANDOFF_ODB HANDOFF_RAW_LEF HANDOFF_NETLIST HANDOFF_PG_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "HANDOFF ERROR $name is not set"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_db $::env(HANDOFF_ODB)
if {[ord::get_db_block] eq "NULL"} {
    puts "HANDOFF ERROR no design in $::env(HANDOFF_ODB)"
    exit 1
}

# abstract
# Every layer that the block uses is blocked over the whole die here. The
# keep-out and TopMetal2 are opened afterwards by scripts/handoff_lef.py.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# netlists
# Fill and decap cells, which have no signal pins, stay out. Antenna diodes
# stay in, so that the netlists name every instance of the extracted nets.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {$signal_pins == 0} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(HANDOFF_PG_NETLIST)
puts "HANDOFF abstract and netlists written, without [llength $physical_only] physical-only masters"
