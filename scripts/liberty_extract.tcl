# Parasitics of the final layout for the timing views, one extraction for every corner

proc refuse {message} {
    puts "VIEW ERROR $message"
    exit 1
}

foreach name {VIEW_DEF VIEW_SPEF_DIR VIEW_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { refuse "$name is not set" }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
foreach file [concat $lefs [list $::env(VIEW_DEF) $::env(VIEW_RULES)]] {
    if {![file readable $file]} { refuse "cannot read $file" }
}

# layout
foreach lef $lefs { read_lef $lef }
read_def $::env(VIEW_DEF)
if {[ord::get_db_block] eq "NULL"} { refuse "no design in $::env(VIEW_DEF)" }

# via resistances
# The rules file has no via resistance, so the cuts get the values that sign-off gives them.
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found eq "NULL"} { refuse "the technology has no layer $layer" }
    $found setResistance $ohms
}

# extraction
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(VIEW_RULES)} message]} { refuse "extract_parasitics: $message" }
set nominal $::env(VIEW_SPEF_DIR)/pwlc_nominal.spef
write_spef $nominal

# corner copies
# The rules are nominal. The slow and fast copies scale every capacitance by the unit line, 12% up and down, as
# sign-off does for the kit's spread between its max and min rule sets. Resistance stays nominal.
set reader [open $nominal r]
set text [read $reader]
close $reader
if {[string first "*D_NET" $text] < 0} { refuse "extraction found no routed net" }
if {[string first "\n*C_UNIT 1 PF\n" $text] < 0} { refuse "the SPEF has no capacitance unit of 1 PF" }
regsub {\n\*DATE "[^"\n]*"} $text "\n*DATE \"\"" text
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set writer [open $::env(VIEW_SPEF_DIR)/pwlc_$corner.spef.new w]
    puts -nonewline $writer [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $scale PF\n"] $text]
    close $writer
    file rename -force $::env(VIEW_SPEF_DIR)/pwlc_$corner.spef.new $::env(VIEW_SPEF_DIR)/pwlc_$corner.spef
}
file delete $nominal
puts "VIEW parasitics written for slow, typ and fast"
