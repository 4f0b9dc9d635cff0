# constraints that name no object of pwlc, added to the real ones
set_false_path -to [get_ports dec_data4*]
set_max_delay 2.0 -from [get_pins u_lane0/capture_reg*/Q]
