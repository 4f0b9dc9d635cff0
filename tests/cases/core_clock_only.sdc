# only the core clock, which leaves the lane and ring registers unclocked
create_clock -name core_clk -period 7.1428 [get_ports core_clk]
