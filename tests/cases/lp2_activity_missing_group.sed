# one delay register of an interpolator left out
# expect: register group u_interp3 fa_6 missing
/^ACTIVITY register pwlc_tb\.dut\.u_interp3\.activity_fa_6 /d
