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
pwlc_160,bench_latency_cycles,12
pwlc_160,bench_samples_per_cycle,4
pwlc_160,cell_area_um2,671359
pwlc_160,core_area_um2,2.79713e+06
pwlc_160,die_area_um2,2.86953e+06
pwlc_160,excepted_endpoints,2875
pwlc_160,exceptions,14
pwlc_160,hold_slack_ns,0.058218
pwlc_160,max_delays_ns,6.25
pwlc_160,period_ns,6.25
pwlc_160,power_mw,86.4687
pwlc_160,setup_slack_ns,0.119145
pwlc_160,synth_cells,32865
pwlc_160,timed_endpoints,27808
pwlc_160,wire_length_um,2.64064e+06
pwlc_lp,bench_latency_cycles,12
pwlc_lp,bench_samples_per_cycle,4
pwlc_lp,cell_area_um2,703374
pwlc_lp,core_area_um2,2.79713e+06
pwlc_lp,die_area_um2,2.86953e+06
pwlc_lp,excepted_endpoints,2877
pwlc_lp,exceptions,14
pwlc_lp,hold_slack_ns,0.054694
pwlc_lp,max_delays_ns,7.1428
pwlc_lp,period_ns,7.1428
pwlc_lp,power_mw,45.1838
pwlc_lp,setup_slack_ns,0.659583
pwlc_lp,synth_cells,31624
pwlc_lp,timed_endpoints,28508
pwlc_lp,wire_length_um,2.45797e+06
pwlc_lp2,bench_latency_cycles,12
pwlc_lp2,bench_samples_per_cycle,4
pwlc_lp2,bench_stream_from_ns,5841.48
pwlc_lp2,bench_stream_to_ns,48686.3
pwlc_lp2,cell_area_um2,743313
pwlc_lp2,core_area_um2,2.79713e+06
pwlc_lp2,die_area_um2,2.86953e+06
pwlc_lp2,excepted_endpoints,2901
pwlc_lp2,exceptions,14
pwlc_lp2,hold_slack_ns,0.052456
pwlc_lp2,max_delays_ns,7.1428
pwlc_lp2,period_ns,7.1428
pwlc_lp2,power_mw,99.0199
pwlc_lp2,setup_slack_ns,0.426096
pwlc_lp2,synth_cells,33776
pwlc_lp2,timed_endpoints,29456
pwlc_lp2,wire_length_um,2.84691e+06
pwlc_lp_peak,bench_latency_cycles,12
pwlc_lp_peak,bench_samples_per_cycle,4
pwlc_lp_peak,bench_stream_from_ns,5848.81
pwlc_lp_peak,bench_stream_to_ns,34409.7
pwlc_lp_peak,cell_area_um2,703374
pwlc_lp_peak,core_area_um2,2.79713e+06
pwlc_lp_peak,die_area_um2,2.86953e+06
pwlc_lp_peak,excepted_endpoints,2877
pwlc_lp_peak,exceptions,14
pwlc_lp_peak,hold_slack_ns,0.054694
pwlc_lp_peak,max_delays_ns,7.1428
pwlc_lp_peak,period_ns,7.1428
pwlc_lp_peak,power_mw,102.116
pwlc_lp_peak,setup_slack_ns,0.659583
pwlc_lp_peak,synth_cells,31624
pwlc_lp_peak,timed_endpoints,28508
pwlc_lp_peak,wire_length_um,2.45797e+06
pwlc_lp_tone,bench_latency_cycles,12
pwlc_lp_tone,bench_samples_per_cycle,4
pwlc_lp_tone,bench_stream_from_ns,5841.48
pwlc_lp_tone,bench_stream_to_ns,48686.3
pwlc_lp_tone,cell_area_um2,703374
pwlc_lp_tone,core_area_um2,2.79713e+06
pwlc_lp_tone,die_area_um2,2.86953e+06
pwlc_lp_tone,excepted_endpoints,2877
pwlc_lp_tone,exceptions,14
pwlc_lp_tone,hold_slack_ns,0.054694
pwlc_lp_tone,max_delays_ns,7.1428
pwlc_lp_tone,period_ns,7.1428
pwlc_lp_tone,power_mw,103.687
pwlc_lp_tone,setup_slack_ns,0.659583
pwlc_lp_tone,synth_cells,31624
pwlc_lp_tone,timed_endpoints,28508
pwlc_lp_tone,wire_length_um,2.45797e+06
pwlc_metal,bench_latency_cycles,12
pwlc_metal,bench_samples_per_cycle,4
pwlc_metal,cell_area_um2,688706
pwlc_metal,core_area_um2,2.79713e+06
pwlc_metal,die_area_um2,2.86953e+06
pwlc_metal,excepted_endpoints,2877
pwlc_metal,exceptions,14
pwlc_metal,hold_slack_ns,0.052453
pwlc_metal,max_delays_ns,7.1428
pwlc_metal,period_ns,7.1428
pwlc_metal,power_mw,75.8644
pwlc_metal,setup_slack_ns,0.519949
pwlc_metal,synth_cells,32716
pwlc_metal,timed_endpoints,27820
pwlc_metal,wire_length_um,2.63289e+06
pwlc_raw,bench_latency_cycles,12
pwlc_raw,bench_samples_per_cycle,4
pwlc_raw,cell_area_um2,661039
pwlc_raw,core_area_um2,2.79713e+06
pwlc_raw,die_area_um2,2.86953e+06
pwlc_raw,excepted_endpoints,2875
pwlc_raw,exceptions,14
pwlc_raw,hold_slack_ns,0.052454
pwlc_raw,max_delays_ns,7.1428
pwlc_raw,period_ns,7.1428
pwlc_raw,power_mw,75.8573
pwlc_raw,setup_slack_ns,0.520585
pwlc_raw,synth_cells,32593
pwlc_raw,timed_endpoints,27808
pwlc_raw,wire_length_um,2.62071e+06
pwlc_spare,bench_latency_cycles,12
pwlc_spare,bench_samples_per_cycle,4
pwlc_spare,cell_area_um2,688706
pwlc_spare,core_area_um2,2.79713e+06
pwlc_spare,die_area_um2,2.86953e+06
pwlc_spare,excepted_endpoints,2875
pwlc_spare,exceptions,14
pwlc_spare,hold_slack_ns,0.052453
pwlc_spare,max_delays_ns,7.1428
pwlc_spare,period_ns,7.1428
pwlc_spare,power_mw,75.8608
pwlc_spare,setup_slack_ns,0.519993
pwlc_spare,synth_cells,32593
pwlc_spare,timed_endpoints,27808
pwlc_spare,wire_length_um,2.63108e+06
