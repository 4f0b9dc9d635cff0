# one count of the Verilator run changed
# expect: port_b u_bank1 u_even differs from
/^ACTIVITY port_b pwlc_tb\.dut\.u_bank1\.activity_port macro u_even /s/ updater_same \([0-9]*\)/ updater_same 1\1/
