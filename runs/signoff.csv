name,figure,value
ct_port,bench_cycles,4720
ct_port,bench_port_words_per_kcycle,200
ct_port,cell_area_um2,5916.81
ct_port,core_area_um2,8880.97
ct_port,die_area_um2,9125.91
ct_port,excepted_endpoints,354
ct_port,exceptions,18
ct_port,hold_slack_ns,0.01047
ct_port,max_delays_ns,1
ct_port,period_ns,1
ct_port,power_mw,13.6203
ct_port,setup_slack_ns,0.121815
ct_port,synth_cells,24294
ct_port,timed_endpoints,38694
ct_port,wire_length_um,200071
ct_port_rebuild,bench_cycles,4720
ct_port_rebuild,bench_port_words_per_kcycle,200
ct_port_rebuild,cell_area_um2,5718.83
ct_port_rebuild,core_area_um2,8880.97
ct_port_rebuild,die_area_um2,9125.91
ct_port_rebuild,excepted_endpoints,366
ct_port_rebuild,exceptions,18
ct_port_rebuild,hold_slack_ns,0.008896
ct_port_rebuild,max_delays_ns,1
ct_port_rebuild,period_ns,1
ct_port_rebuild,power_mw,13.2663
ct_port_rebuild,setup_slack_ns,0.122717
ct_port_rebuild,synth_cells,23264
ct_port_rebuild,timed_endpoints,38706
ct_port_rebuild,wire_length_um,193804
ct_port_repair,bench_cycles,4720
ct_port_repair,bench_port_words_per_kcycle,200
ct_port_repair,cell_area_um2,6248.9
ct_port_repair,core_area_um2,8880.97
ct_port_repair,die_area_um2,9125.91
ct_port_repair,excepted_endpoints,366
ct_port_repair,exceptions,18
ct_port_repair,hold_slack_ns,0.010778
ct_port_repair,max_delays_ns,1
ct_port_repair,period_ns,1
ct_port_repair,power_mw,15.2429
ct_port_repair,setup_slack_ns,0.022622
ct_port_repair,synth_cells,26923
ct_port_repair,timed_endpoints,41806
ct_port_repair,wire_length_um,209976
skara_ct,bench_beam_words_per_kcycle,1000
skara_ct,bench_cycles,5510
skara_ct,bench_port_words_per_kcycle,200
skara_ct,cell_area_um2,6628.37
skara_ct,core_area_um2,110314
skara_ct,die_area_um2,113262
skara_ct,excepted_endpoints,104
skara_ct,exceptions,7
skara_ct,hold_slack_ns,0.003023
skara_ct,max_delays_ns,1
skara_ct,period_ns,1
skara_ct,power_mw,170.903
skara_ct,setup_slack_ns,0.022568
skara_ct,synth_cells,33087
skara_ct,timed_endpoints,45398
skara_ct,wire_length_um,1.1452e+06
skara_ct_eco,bench_beam_words_per_kcycle,1000
skara_ct_eco,bench_cycles,5510
skara_ct_eco,bench_port_words_per_kcycle,200
skara_ct_eco,cell_area_um2,6643.39
skara_ct_eco,core_area_um2,110314
skara_ct_eco,die_area_um2,113262
skara_ct_eco,excepted_endpoints,104
skara_ct_eco,exceptions,7
skara_ct_eco,hold_slack_ns,0.006543
skara_ct_eco,max_delays_ns,1
skara_ct_eco,period_ns,1
skara_ct_eco,power_mw,171.174
skara_ct_eco,setup_slack_ns,0.013022
skara_ct_eco,synth_cells,33479
skara_ct_eco,timed_endpoints,45394
skara_ct_eco,wire_length_um,1.151e+06
