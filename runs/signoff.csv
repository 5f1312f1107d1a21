name,figure,value
rrf_quad,bench_bist_cycles,14876
rrf_quad,bench_event_rate_khz,117.51
rrf_quad,bench_sustained_hit_rate_mhz,6.07
rrf_quad,bench_sustained_triplet_rate_mhz,85.02
rrf_quad,bench_triplet_rate_mhz,464.04
rrf_quad,cell_area_um2,615174
rrf_quad,core_area_um2,1.98313e+06
rrf_quad,die_area_um2,2.00723e+06
rrf_quad,excepted_endpoints,2884
rrf_quad,exceptions,8
rrf_quad,hold_slack_ns,0.061762
rrf_quad,max_delays_ns,4.3
rrf_quad,period_ns,8.62
rrf_quad,power_mw,20.4271
rrf_quad,setup_slack_ns,0.327367
rrf_quad,synth_cells,27762
rrf_quad,timed_endpoints,38510
rrf_quad,wire_length_um,1.59873e+06
rrf_top,bench_bist_cycles,14876
rrf_top,bench_event_rate_khz,117.51
rrf_top,bench_sustained_hit_rate_mhz,6.07
rrf_top,bench_sustained_triplet_rate_mhz,85.02
rrf_top,bench_triplet_rate_mhz,464.04
rrf_top,cell_area_um2,457383
rrf_top,core_area_um2,8.89602e+06
rrf_top,die_area_um2,9.02859e+06
rrf_top,excepted_endpoints,1512
rrf_top,exceptions,5
rrf_top,hold_slack_ns,0.097888
rrf_top,max_delays_ns,6
rrf_top,period_ns,8.62
rrf_top,power_mw,89.3774
rrf_top,setup_slack_ns,0.741012
rrf_top,synth_cells,12994
rrf_top,timed_endpoints,36837
rrf_top,wire_length_um,1.28782e+06
