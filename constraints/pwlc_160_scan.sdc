# pwlc scan mode, 160 MHz grade
#
# Shift runs at 25 MHz as in the 140 MHz release, so these constraints equal that release's scan constraints.

# tester clocks
# The tester drives all six clock pins from one 25 MHz source, so the clocks are timed together here.
foreach clock {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk} {
    create_clock -name $clock -period 40.0 [get_ports $clock]
    set_clock_uncertainty -setup 1.2 [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# The layout flow sources this file a second time once the clock tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test mode
# scan_en stays free, so that shift and capture paths are both timed and hold-repaired.
# scan_mode is held high: it keeps the reset synchronizers released, blocks the datapath reset and opens the clock
# gates' test input.
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# converter lanes
foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival fclk$lane]
    set_input_delay {*}$lane_outside -max 10.0 [get_ports lane${lane}_data*]
    set_input_delay {*}$lane_outside -min 0.0 [get_ports lane${lane}_data*]
}

# decimation filter
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 10.0 [get_ports {dec_data* dec_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {dec_data* dec_valid}]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 10.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# scan enable and reset
# The core tree is the latest, so these are given against it and reach every domain with hold to spare.
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_en rst_n}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en rst_n}]

# scan chains
# Each chain holds one clock domain: 0 to 3 the lanes, 4 the ring and 5 to 12 the core.
set chain_clocks {fclk0 fclk1 fclk2 fclk3 ring_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk}
for {set chain 0} {$chain < 13} {incr chain} {
    set chain_outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$chain_outside -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# capture between domains
# The tester pulses one domain's clock at a time in capture, so a path from a lane or the ring into the core is
# never launched and captured by one pulse. Shift paths stay inside one domain. Setup on these paths stays timed.
foreach clock {fclk0 fclk1 fclk2 fclk3 ring_clk} {
    # lane or ring to core: no capture pulse launches and captures both ends
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
}
