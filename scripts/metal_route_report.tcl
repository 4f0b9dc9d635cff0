# The raw flag's route on the metal layout: each stage's wire, capacitance
# and slew at the slow corner, against the limits of the kit's Liberty

foreach name {ROUTE_ODB ROUTE_SPEF ROUTE_SDC ROUTE_LIBS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "ROUTE ERROR $name is not set"
    exit 1
  }
}
foreach lib $::env(ROUTE_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTE_ODB)
read_spef $::env(ROUTE_SPEF)
read_sdc $::env(ROUTE_SDC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set nets {u_interp0.y_raw metal_raw_flag_0 metal_raw_flag_1 metal_raw_flag_2 metal_raw_flag_3}
foreach name $nets {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    puts "ROUTE ERROR net $name not found"
    exit 1
  }
  set length 0
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set length [expr { [$wire getLength] / double($micron) }]
  }
  puts [format "ROUTE %-18s wire %7.1f um" $name $length]
  report_net -digits 4 $name
}
report_checks -through [get_pins spare_62_flop0/D] -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
