name,figure,value
tps_bank,bench_aniso16_cycles,32
tps_bank,bench_aniso16d_cycles,36.94
tps_bank,bench_aniso16v_cycles,48
tps_bank,bench_hit_latency_cycles,28
tps_bank,bench_one11_cycles,2
tps_bank,bench_probes_per_cycle,2
tps_bank,cell_area_um2,5638.96
tps_bank,core_area_um2,13416.8
tps_bank,die_area_um2,13958
tps_bank,excepted_endpoints,0
tps_bank,exceptions,1
tps_bank,hold_slack_ns,0.003516
tps_bank,period_ns,1
tps_bank,power_mw,40.2141
tps_bank,setup_slack_ns,0.013187
tps_bank,synth_cells,39662
tps_bank,timed_endpoints,20028
tps_bank,wire_length_um,237948
tps_seq,bench_aniso16_cycles,32
tps_seq,bench_aniso16d_cycles,36.94
tps_seq,bench_aniso16v_cycles,48
tps_seq,bench_hit_latency_cycles,28
tps_seq,bench_one11_cycles,2
tps_seq,bench_probes_per_cycle,2
tps_seq,cell_area_um2,6562.5
tps_seq,core_area_um2,10820.4
tps_seq,die_area_um2,11305.6
tps_seq,excepted_endpoints,0
tps_seq,exceptions,1
tps_seq,hold_slack_ns,0.004899
tps_seq,period_ns,1
tps_seq,power_mw,17.2309
tps_seq,setup_slack_ns,0.012919
tps_seq,synth_cells,48083
tps_seq,timed_endpoints,29180
tps_seq,wire_length_um,238469
tps_top,aniso16_probe_cycles,64
tps_top,bench_aniso16_cycles,32
tps_top,bench_aniso16d_cycles,36.94
tps_top,bench_aniso16v_cycles,48
tps_top,bench_empty_quad_interval_cycles,1
tps_top,bench_hit_latency_cycles,28
tps_top,bench_one11_cycles,2
tps_top,bench_probes_per_cycle,2
tps_top,bench_quad_interval_cycles,1
tps_top,cell_area_um2,6634.18
tps_top,core_area_um2,110402
tps_top,die_area_um2,113440
tps_top,excepted_endpoints,4184
tps_top,exceptions,7
tps_top,hit_latency,28
tps_top,hold_slack_ns,0.000117
tps_top,max_delays_ns,1
tps_top,period_ns,1
tps_top,power_mw,190.134
tps_top,setup_slack_ns,0.007059
tps_top,synth_cells,31427
tps_top,timed_endpoints,39172
tps_top,wire_length_um,590296
