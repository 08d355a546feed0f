name,figure,value
restharrow_ifu,bench_cycles,1724
restharrow_ifu,bench_redirect_latency_cycles,9
restharrow_ifu,bench_window_throughput_pct,100
restharrow_ifu,cell_area_um2,8390.02
restharrow_ifu,core_area_um2,30703.4
restharrow_ifu,die_area_um2,32257.5
restharrow_ifu,die_aspect,1.38909
restharrow_ifu,excepted_endpoints,2942
restharrow_ifu,exceptions,16
restharrow_ifu,hold_slack_ns,0.013954
restharrow_ifu,max_delays_ns,1.2987
restharrow_ifu,period_ns,1.2987
restharrow_ifu,power_mw,99.5003
restharrow_ifu,setup_slack_ns,0.084806
restharrow_ifu,synth_cells,51529
restharrow_ifu,timed_endpoints,39142
restharrow_ifu,wire_length_um,521132
restharrow_ifu-c800,bench_cycles,1724
restharrow_ifu-c800,bench_redirect_latency_cycles,9
restharrow_ifu-c800,bench_window_throughput_pct,100
restharrow_ifu-c800,cell_area_um2,8403.3
restharrow_ifu-c800,core_area_um2,25956.8
restharrow_ifu-c800,die_area_um2,27388.2
restharrow_ifu-c800,die_aspect,1.39907
restharrow_ifu-c800,excepted_endpoints,2942
restharrow_ifu-c800,exceptions,16
restharrow_ifu-c800,hold_slack_ns,0.01118
restharrow_ifu-c800,max_delays_ns,1.25
restharrow_ifu-c800,period_ns,1.25
restharrow_ifu-c800,power_mw,101.681
restharrow_ifu-c800,setup_slack_ns,0.099297
restharrow_ifu-c800,synth_cells,51578
restharrow_ifu-c800,timed_endpoints,39142
restharrow_ifu-c800,wire_length_um,522164
restharrow_ifu-eco800,bench_cycles,1724
restharrow_ifu-eco800,bench_redirect_latency_cycles,9
restharrow_ifu-eco800,bench_window_throughput_pct,100
restharrow_ifu-eco800,cell_area_um2,8389.24
restharrow_ifu-eco800,core_area_um2,30703.4
restharrow_ifu-eco800,die_area_um2,32257.5
restharrow_ifu-eco800,die_aspect,1.38909
restharrow_ifu-eco800,eco_touched_cells,123
restharrow_ifu-eco800,excepted_endpoints,2942
restharrow_ifu-eco800,exceptions,16
restharrow_ifu-eco800,hold_slack_ns,0.013954
restharrow_ifu-eco800,max_delays_ns,1.25
restharrow_ifu-eco800,period_ns,1.25
restharrow_ifu-eco800,power_mw,101.74
restharrow_ifu-eco800,setup_slack_ns,0.0361
restharrow_ifu-eco800,synth_cells,60860
restharrow_ifu-eco800,timed_endpoints,39142
restharrow_ifu-eco800,wire_length_um,521131
restharrow_ifu-rf800,bench_cycles,1724
restharrow_ifu-rf800,bench_redirect_latency_cycles,9
restharrow_ifu-rf800,bench_window_throughput_pct,100
restharrow_ifu-rf800,cell_area_um2,8576.8
restharrow_ifu-rf800,core_area_um2,24415.6
restharrow_ifu-rf800,die_area_um2,25804.5
restharrow_ifu-rf800,die_aspect,1.40016
restharrow_ifu-rf800,excepted_endpoints,2942
restharrow_ifu-rf800,exceptions,16
restharrow_ifu-rf800,hold_slack_ns,0.012148
restharrow_ifu-rf800,max_delays_ns,1.25
restharrow_ifu-rf800,period_ns,1.25
restharrow_ifu-rf800,power_mw,154.861
restharrow_ifu-rf800,setup_slack_ns,0.078302
restharrow_ifu-rf800,synth_cells,52458
restharrow_ifu-rf800,timed_endpoints,42604
restharrow_ifu-rf800,wire_length_um,553109
restharrow_ifu-s900,bench_cycles,1724
restharrow_ifu-s900,bench_redirect_latency_cycles,9
restharrow_ifu-s900,bench_window_throughput_pct,100
restharrow_ifu-s900,cell_area_um2,8432.12
restharrow_ifu-s900,core_area_um2,30703.4
restharrow_ifu-s900,die_area_um2,32257.5
restharrow_ifu-s900,die_aspect,1.38909
restharrow_ifu-s900,excepted_endpoints,2942
restharrow_ifu-s900,exceptions,16
restharrow_ifu-s900,hold_slack_ns,0.01252
restharrow_ifu-s900,max_delays_ns,2.4098
restharrow_ifu-s900,period_ns,1.1111
restharrow_ifu-s900,power_mw,109.396
restharrow_ifu-s900,setup_slack_ns,0.049079
restharrow_ifu-s900,synth_cells,51639
restharrow_ifu-s900,timed_endpoints,39142
restharrow_ifu-s900,wire_length_um,530677
