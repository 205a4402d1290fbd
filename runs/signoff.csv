name,figure,value
evb_port,bench_cycles,30051
evb_port,bench_lost_fragments,0
evb_port,bench_output_rate_pct,95.2
evb_port,cell_area_um2,304946
evb_port,core_area_um2,1.13504e+06
evb_port,die_area_um2,1.16775e+06
evb_port,excepted_endpoints,214
evb_port,exceptions,21
evb_port,hold_slack_ns,0.108564
evb_port,max_delays_ns,4
evb_port,period_ns,8.316
evb_port,power_mw,10.1672
evb_port,setup_slack_ns,0.892528
evb_port,synth_cells,9392
evb_port,timed_endpoints,15328
evb_port,wire_length_um,1.0246e+06
evb_port_deep,bench_cycles,34321
evb_port_deep,bench_lost_fragments,0
evb_port_deep,bench_output_rate_pct,94.3
evb_port_deep,cell_area_um2,320947
evb_port_deep,core_area_um2,1.61371e+06
evb_port_deep,die_area_um2,1.65266e+06
evb_port_deep,excepted_endpoints,214
evb_port_deep,exceptions,21
evb_port_deep,hold_slack_ns,0.108467
evb_port_deep,max_delays_ns,4
evb_port_deep,period_ns,8.316
evb_port_deep,power_mw,11.0969
evb_port_deep,setup_slack_ns,0.146402
evb_port_deep,synth_cells,9698
evb_port_deep,timed_endpoints,15799
evb_port_deep,wire_length_um,1.13854e+06
mauke_evb,bench_cycles,30051
mauke_evb,bench_lost_fragments,0
mauke_evb,bench_output_rate_pct,95.2
mauke_evb,cell_area_um2,323480
mauke_evb,core_area_um2,6.70525e+06
mauke_evb,die_area_um2,1.10889e+07
mauke_evb,excepted_endpoints,796
mauke_evb,exceptions,23
mauke_evb,hold_slack_ns,0.096864
mauke_evb,max_delays_ns,4
mauke_evb,period_ns,8.316
mauke_evb,power_mw,150.981
mauke_evb,setup_slack_ns,0.408638
mauke_evb,synth_cells,10554
mauke_evb,timed_endpoints,14946
mauke_evb,wire_length_um,2.73504e+06
mauke_evb-status_read,bench_cycles,30051
mauke_evb-status_read,bench_lost_fragments,0
mauke_evb-status_read,bench_output_rate_pct,95.2
mauke_evb-status_read,cell_area_um2,322334
mauke_evb-status_read,core_area_um2,6.70525e+06
mauke_evb-status_read,die_area_um2,1.10889e+07
mauke_evb-status_read,excepted_endpoints,794
mauke_evb-status_read,exceptions,21
mauke_evb-status_read,hold_slack_ns,0.091709
mauke_evb-status_read,max_delays_ns,4
mauke_evb-status_read,period_ns,8.316
mauke_evb-status_read,power_mw,153.405
mauke_evb-status_read,setup_slack_ns,0.40957
mauke_evb-status_read,synth_cells,10545
mauke_evb-status_read,timed_endpoints,14946
mauke_evb-status_read,wire_length_um,2.85936e+06
mauke_evb_deep,bench_cycles,34321
mauke_evb_deep,bench_lost_fragments,0
mauke_evb_deep,bench_output_rate_pct,94.3
mauke_evb_deep,cell_area_um2,339594
mauke_evb_deep,core_area_um2,8.87587e+06
mauke_evb_deep,die_area_um2,1.38384e+07
mauke_evb_deep,excepted_endpoints,796
mauke_evb_deep,exceptions,23
mauke_evb_deep,hold_slack_ns,0.08289
mauke_evb_deep,max_delays_ns,4
mauke_evb_deep,period_ns,8.316
mauke_evb_deep,power_mw,150.884
mauke_evb_deep,setup_slack_ns,0.381881
mauke_evb_deep,synth_cells,10607
mauke_evb_deep,timed_endpoints,15121
mauke_evb_deep,wire_length_um,3.33164e+06
mauke_evb_deep-busy_tx,bench_cycles,34321
mauke_evb_deep-busy_tx,bench_lost_fragments,0
mauke_evb_deep-busy_tx,bench_output_rate_pct,94.3
mauke_evb_deep-busy_tx,cell_area_um2,334958
mauke_evb_deep-busy_tx,core_area_um2,8.87587e+06
mauke_evb_deep-busy_tx,die_area_um2,1.38384e+07
mauke_evb_deep-busy_tx,excepted_endpoints,794
mauke_evb_deep-busy_tx,exceptions,21
mauke_evb_deep-busy_tx,hold_slack_ns,0.083505
mauke_evb_deep-busy_tx,max_delays_ns,4
mauke_evb_deep-busy_tx,period_ns,8.316
mauke_evb_deep-busy_tx,power_mw,151.68
mauke_evb_deep-busy_tx,setup_slack_ns,0.106156
mauke_evb_deep-busy_tx,synth_cells,10630
mauke_evb_deep-busy_tx,timed_endpoints,15162
mauke_evb_deep-busy_tx,wire_length_um,3.2662e+06
