name,figure,value
ct_port,bench_beam_words_per_kcycle,1000
ct_port,bench_cycles,5510
ct_port,bench_port_words_per_kcycle,200
ct_port,cell_area_um2,5916.81
ct_port,core_area_um2,8880.97
ct_port,die_area_um2,9125.91
ct_port,excepted_endpoints,354
ct_port,exceptions,18
ct_port,hold_slack_ns,0.01047
ct_port,max_delays_ns,1
ct_port,period_ns,1
ct_port,power_mw,13.17
ct_port,setup_slack_ns,0.121815
ct_port,synth_cells,24294
ct_port,timed_endpoints,38694
ct_port,wire_length_um,200071
