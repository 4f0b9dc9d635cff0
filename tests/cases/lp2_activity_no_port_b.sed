# the port B counts of one macro left out
# expect: no port B line of u_bank2.u_odd
/^ACTIVITY port_b pwlc_tb\.dut\.u_bank2\.activity_port macro u_odd /d
