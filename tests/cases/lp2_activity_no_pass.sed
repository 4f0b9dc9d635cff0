# a bench run that did not pass
# expect: no BENCH PASS
/^BENCH PASS$/d
