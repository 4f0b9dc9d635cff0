# Scan flops: each flop becomes its scan twin, enabled by scan_en

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 911 "Port scan_en has no net."
}

# Scan data is tied low until the chains are stitched after the first
# global placement. Each flop gets a tie of its own at the end.
set tie_master [$db findMaster sg13g2_tielo]
set tie [odb::dbInst_create $block $tie_master scan_data_tie]
set scan_data [odb::dbNet_create $block scan_data_low]
[$tie findITerm L_LO] connect $scan_data

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twins $master_name] } {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]

  # The twin has two more pins, which swapMaster refuses, so the flop is
  # made anew under its own name with the same nets.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach { pin net } $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect $scan_data
  incr swapped
}

# no plain flop may remain
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^sg13g2_df} $master_name] } {
    utl::error FLW 913 "[$inst getName] ($master_name) has no scan twin."
  }
}
utl::info FLW 914 "Swapped $swapped flops for scan flops."

set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tielo_lib [get_name [get_property [lindex [get_lib_cell $tielo] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tielo_lib/$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]
