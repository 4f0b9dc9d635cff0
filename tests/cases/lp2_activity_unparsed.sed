# one register line with a word changed
# expect: unparsed line
/^ACTIVITY register pwlc_tb\.dut\.u_interp1\.activity_x_5 /s/ toggles / toggle /
