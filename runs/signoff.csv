name,figure,value
dmap_tile,bench_cycles,2651
dmap_tile,bench_symbols_per_cycle,16
dmap_tile,cell_area_um2,841.703
dmap_tile,core_area_um2,1331.88
dmap_tile,die_area_um2,1415.58
dmap_tile,excepted_endpoints,0
dmap_tile,exceptions,2
dmap_tile,hold_slack_ns,0.013382
dmap_tile,period_ns,0.941
dmap_tile,power_mw,3.38539
dmap_tile,setup_slack_ns,0.09276
dmap_tile,synth_cells,5673
dmap_tile,timed_endpoints,3292
dmap_tile,wire_length_um,18151.3
dmap_tile_vt,bench_cycles,2651
dmap_tile_vt,bench_symbols_per_cycle,16
dmap_tile_vt,cell_area_um2,841.703
dmap_tile_vt,core_area_um2,1331.88
dmap_tile_vt,die_area_um2,1415.58
dmap_tile_vt,excepted_endpoints,0
dmap_tile_vt,exceptions,2
dmap_tile_vt,hold_slack_ns,0.013395
dmap_tile_vt,leakage_kept,0.679905
dmap_tile_vt,period_ns,0.941
dmap_tile_vt,power_mw,3.36238
dmap_tile_vt,setup_slack_ns,0.061876
dmap_tile_vt,synth_cells,5673
dmap_tile_vt,timed_endpoints,3292
dmap_tile_vt,wire_length_um,18151.3
dmap_top,bench_cycles,2651
dmap_top,bench_symbols_per_cycle,16
dmap_top,cell_area_um2,5142.77
dmap_top,core_area_um2,53297.1
dmap_top,die_area_um2,54459.1
dmap_top,excepted_endpoints,956
dmap_top,exceptions,16
dmap_top,hold_slack_ns,0.001837
dmap_top,max_delays_ns,0.941
dmap_top,period_ns,0.941
dmap_top,power_mw,134.258
dmap_top,setup_slack_ns,0.033053
dmap_top,synth_cells,19805
dmap_top,timed_endpoints,32124
dmap_top,wire_length_um,368382
dmap_top_vt,bench_cycles,2651
dmap_top_vt,bench_symbols_per_cycle,16
dmap_top_vt,cell_area_um2,5142.77
dmap_top_vt,core_area_um2,53297.1
dmap_top_vt,die_area_um2,54459.1
dmap_top_vt,excepted_endpoints,956
dmap_top_vt,exceptions,16
dmap_top_vt,hold_slack_ns,0.001837
dmap_top_vt,leakage_kept,0.99786
dmap_top_vt,max_delays_ns,0.941
dmap_top_vt,period_ns,0.941
dmap_top_vt,power_mw,133.988
dmap_top_vt,setup_slack_ns,0.010624
dmap_top_vt,synth_cells,19805
dmap_top_vt,timed_endpoints,32124
dmap_top_vt,wire_length_um,368382
