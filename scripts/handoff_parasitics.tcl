# Parasitics of the final layout for resolving and checking the hand-off constraints

foreach name {HANDOFF_DEF HANDOFF_RULES HANDOFF_SPEF_DIR} {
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
read_def $::env(HANDOFF_DEF)

# via resistances
# The rules file has none, so the cuts get the values that sign-off uses.
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
set nominal $::env(HANDOFF_SPEF_DIR)/nominal.spef
write_spef $nominal

# corner copies
# The rules are nominal. As in sign-off, the slow and fast copies scale
# every capacitance by 1.12 and 0.88 through the unit line, and resistance
# stays nominal.
set reader [open $nominal r]
set text [read $reader]
close $reader
file delete $nominal
if {[string first "\n*C_UNIT 1 PF\n" $text] < 0} {
    puts "HANDOFF ERROR the SPEF has no capacitance unit of 1 PF"
    exit 1
}
regsub {\n\*DATE "[^"\n]*"} $text "\n*DATE \"\"" text
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set spef $::env(HANDOFF_SPEF_DIR)/$corner.spef
    set writer [open $spef.new w]
    puts -nonewline $writer [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $scale PF\n"] $text]
    close $writer
    file rename -force $spef.new $spef
}
puts "HANDOFF parasitics written for slow, typ and fast"
