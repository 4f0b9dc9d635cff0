name,figure,value
pwlc,bench_latency_cycles,12
pwlc,bench_samples_per_cycle,4
pwlc,cell_area_um2,658979
pwlc,core_area_um2,2.79713e+06
pwlc,die_area_um2,2.86953e+06
pwlc,excepted_endpoints,2872
pwlc,exceptions,14
pwlc,hold_slack_ns,0.052454
pwlc,max_delays_ns,7.1428
pwlc,period_ns,7.1428
pwlc,power_mw,75.7761
pwlc,setup_slack_ns,0.527399
pwlc,synth_cells,31778
pwlc,timed_endpoints,27757
pwlc,wire_length_um,2.60502e+06
