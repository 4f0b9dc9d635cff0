# pwlc functional mode, 160 MHz grade

# core clock
create_clock -name core_clk -period 6.25 [get_ports core_clk]
set_clock_uncertainty -setup 0.1875 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# forwarded lane clocks
foreach lane {0 1 2 3} {
    create_clock -name fclk$lane -period 6.25 [get_ports fclk$lane]
    set_clock_uncertainty -setup 0.1875 [get_clocks fclk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks fclk$lane]
}

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# The layout flow sources this file a second time once the clock tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# Functional use holds scan_en low, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional use holds scan_mode low, which enables the resets and closes the clock gates' test input.
set_case_analysis 0 [get_ports scan_mode]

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
# The valid window is given at the pins against each lane's own clock, so these delays take no reference pin.
foreach lane {0 1 2 3} {
    set_input_delay -clock fclk$lane -max 4.95 [get_ports lane${lane}_data*]
    set_input_delay -clock fclk$lane -min 1.3 [get_ports lane${lane}_data*]
}

# decimation filter
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 3.2 [get_ports {dec_data* dec_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {dec_data* dec_valid}]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# idle scan ports
# Each chain holds one clock domain: 0 to 3 the lanes, 4 the ring and 5 to 12 the core.
set chain_clocks {fclk0 fclk1 fclk2 fclk3 ring_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk}
for {set chain 0} {$chain < 13} {incr chain} {
    set chain_outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$chain_outside -max 3.125 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max 3.125 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# reset pin
# rst_n is asynchronous and reaches only synchronizers. The nominal delay keeps their inputs constrained, and the
# bound below takes the place of its setup check. It takes no reference pin, whose latency would count against the
# bound.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
# rst_n must reach every reset synchronizer within one core period.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so its hold check means nothing.
set_false_path -hold -from [get_ports rst_n]

# core and lanes
# The arm level and the lane reset request enter each fclk domain through two-flop synchronizers, and the Gray write
# pointer comes back the same way. The FIFO words are held while that pointer settles. We bound each of these paths
# by one period of the faster clock, which keeps the held words ahead of the pointer that qualifies them.
foreach lane {0 1 2 3} {
    # core_clk to fclk: arm and lane reset request into synchronizers
    set_max_delay 6.25 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fclk$lane]
    # core_clk to fclk: no hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fclk$lane]
    # fclk to core_clk: Gray write pointer and the FIFO words it qualifies
    set_max_delay 6.25 -ignore_clock_latency -from [get_clocks fclk$lane] -to [get_clocks core_clk]
    # fclk to core_clk: no hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks fclk$lane] -to [get_clocks core_clk]
}

# core and ring
# The table request and acknowledge toggles, the enables and the status bits cross through two-flop synchronizers.
# The access fields, the read result and the static settings are held while those settle. The core period bounds
# both directions, as for the lanes.
# ring_clk to core_clk: request toggle, enables, held access fields and settings
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk to core_clk: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# core_clk to ring_clk: acknowledge toggle, status bits and the held read result
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core_clk to ring_clk: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
