name,figure,value
magpie_l2,bench_cycles,9160
magpie_l2,bench_first_and_partial_store_per_cycle,0.446
magpie_l2,bench_hits_per_cycle,1
magpie_l2,bench_read_hit_latency_cycles,7
magpie_l2,bench_snoop_latency_cycles,4
magpie_l2,bench_store_mix_per_cycle,1
magpie_l2,cell_area_um2,585150
magpie_l2,core_area_um2,4.85746e+06
magpie_l2,die_area_um2,4.95842e+06
magpie_l2,excepted_endpoints,7662
magpie_l2,exceptions,12
magpie_l2,hold_slack_ns,0.053219
magpie_l2,max_delays_ns,62.5
magpie_l2,period_ns,12.5
magpie_l2,power_mw,141.245
magpie_l2,setup_slack_ns,0.07171
magpie_l2,synth_cells,51998
magpie_l2,timed_endpoints,51929
magpie_l2,wire_length_um,4.39292e+06
magpie_l2_eco1,bench_cycles,9166
magpie_l2_eco1,bench_first_and_partial_store_per_cycle,0.446
magpie_l2_eco1,bench_hits_per_cycle,1
magpie_l2_eco1,bench_read_hit_latency_cycles,7
magpie_l2_eco1,bench_snoop_latency_cycles,4
magpie_l2_eco1,bench_store_mix_per_cycle,1
magpie_l2_eco1,cell_area_um2,585667
magpie_l2_eco1,core_area_um2,4.85746e+06
magpie_l2_eco1,die_area_um2,4.95842e+06
magpie_l2_eco1,excepted_endpoints,7666
magpie_l2_eco1,exceptions,12
magpie_l2_eco1,hold_slack_ns,0.051143
magpie_l2_eco1,max_delays_ns,62.5
magpie_l2_eco1,period_ns,12.5
magpie_l2_eco1,power_mw,141.227
magpie_l2_eco1,setup_slack_ns,0.04011
magpie_l2_eco1,synth_cells,52087
magpie_l2_eco1,timed_endpoints,51938
magpie_l2_eco1,wire_length_um,4.40302e+06
magpie_l2_eco2,bench_cycles,9166
magpie_l2_eco2,bench_first_and_partial_store_per_cycle,0.446
magpie_l2_eco2,bench_hits_per_cycle,1
magpie_l2_eco2,bench_read_hit_latency_cycles,7
magpie_l2_eco2,bench_snoop_latency_cycles,4
magpie_l2_eco2,bench_store_mix_per_cycle,1
magpie_l2_eco2,cell_area_um2,585617
magpie_l2_eco2,core_area_um2,4.85746e+06
magpie_l2_eco2,die_area_um2,4.95842e+06
magpie_l2_eco2,excepted_endpoints,7666
magpie_l2_eco2,exceptions,12
magpie_l2_eco2,hold_slack_ns,0.051314
magpie_l2_eco2,max_delays_ns,62.5
magpie_l2_eco2,period_ns,12.5
magpie_l2_eco2,power_mw,141.223
magpie_l2_eco2,setup_slack_ns,0.040798
magpie_l2_eco2,synth_cells,51905
magpie_l2_eco2,timed_endpoints,51932
magpie_l2_eco2,wire_length_um,4.4029e+06
