name,figure,value
mlse_tile,bench_cycles,6668
mlse_tile,bench_dfe_from_ns,5909
mlse_tile,bench_dfe_to_ns,7032
mlse_tile,bench_handover_run_cycles,48000
mlse_tile,bench_handovers_to_dfe,10
mlse_tile,bench_handovers_to_mlse,10
mlse_tile,bench_latency_dfe_cycles,21
mlse_tile,bench_latency_mlse_cycles,21
mlse_tile,bench_lookahead_depth,4
mlse_tile,bench_symbols_per_cycle,96
mlse_tile,bench_trellis_cycles,6109
mlse_tile,bench_trellis_from_ns,469
mlse_tile,bench_trellis_to_ns,5889
mlse_tile,cell_area_um2,5551.09
mlse_tile,core_area_um2,9701.18
mlse_tile,die_area_um2,9741.77
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.003359
mlse_tile,period_ns,0.9035
mlse_tile,power_mw,29.8902
mlse_tile,setup_slack_ns,0.02381
mlse_tile,synth_cells,40945
mlse_tile,timed_endpoints,17666
mlse_tile,wire_length_um,291863
mlse_top,bench_cycles,6668
mlse_top,bench_dfe_from_ns,5909
mlse_top,bench_dfe_to_ns,7032
mlse_top,bench_handover_run_cycles,48000
mlse_top,bench_handovers_to_dfe,10
mlse_top,bench_handovers_to_mlse,10
mlse_top,bench_latency_dfe_cycles,21
mlse_top,bench_latency_mlse_cycles,21
mlse_top,bench_lookahead_depth,4
mlse_top,bench_symbols_per_cycle,96
mlse_top,bench_trellis_cycles,6109
mlse_top,bench_trellis_from_ns,469
mlse_top,bench_trellis_to_ns,5889
mlse_top,cell_area_um2,4161.13
mlse_top,core_area_um2,206650
mlse_top,die_area_um2,207038
mlse_top,excepted_endpoints,940
mlse_top,exceptions,18
mlse_top,hold_slack_ns,0.00338
mlse_top,latency_less_lookahead_cycles,17
mlse_top,latency_mode_difference,0
mlse_top,max_delays_ns,0.9035
mlse_top,outline_aspect,2.48989
mlse_top,period_ns,0.9035
mlse_top,power_mw,515.499
mlse_top,setup_slack_ns,0.01
mlse_top,synth_cells,12279
mlse_top,timed_endpoints,23621
mlse_top,wire_length_um,640968
