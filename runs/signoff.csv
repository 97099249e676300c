name,figure,value
dmap_tile,bench_cycles,2651
dmap_tile,bench_symbols_per_cycle,16
dmap_tile,cell_area_um2,841.703
dmap_tile,core_area_um2,1331.88
dmap_tile,die_area_um2,1415.58
dmap_tile,excepted_endpoints,0
dmap_tile,exceptions,2
dmap_tile,hold_slack_ns,0.013032
dmap_tile,period_ns,0.941
dmap_tile,power_mw,3.38558
dmap_tile,setup_slack_ns,0.094835
dmap_tile,synth_cells,5673
dmap_tile,timed_endpoints,3292
dmap_tile,wire_length_um,18123.7
dmap_tile_vt,bench_cycles,2651
dmap_tile_vt,bench_symbols_per_cycle,16
dmap_tile_vt,cell_area_um2,841.703
dmap_tile_vt,core_area_um2,1331.88
dmap_tile_vt,die_area_um2,1415.58
dmap_tile_vt,excepted_endpoints,0
dmap_tile_vt,exceptions,2
dmap_tile_vt,hold_slack_ns,0.013045
dmap_tile_vt,leakage_kept,0.679905
dmap_tile_vt,period_ns,0.941
dmap_tile_vt,power_mw,3.36254
dmap_tile_vt,setup_slack_ns,0.063834
dmap_tile_vt,synth_cells,5673
dmap_tile_vt,timed_endpoints,3292
dmap_tile_vt,wire_length_um,18123.7
dmap_top,bench_cycles,2651
dmap_top,bench_symbols_per_cycle,16
dmap_top,cell_area_um2,4753.11
dmap_top,core_area_um2,53297.1
dmap_top,die_area_um2,54459.1
dmap_top,excepted_endpoints,950
dmap_top,exceptions,19
dmap_top,hold_slack_ns,0.003979
dmap_top,max_delays_ns,0.941
dmap_top,period_ns,0.941
dmap_top,power_mw,131.837
dmap_top,setup_slack_ns,0.031883
dmap_top,synth_cells,19808
dmap_top,timed_endpoints,32161
dmap_top,wire_length_um,356796
dmap_top_vt,bench_cycles,2651
dmap_top_vt,bench_symbols_per_cycle,16
dmap_top_vt,cell_area_um2,4753.11
dmap_top_vt,core_area_um2,53297.1
dmap_top_vt,die_area_um2,54459.1
dmap_top_vt,excepted_endpoints,950
dmap_top_vt,exceptions,19
dmap_top_vt,hold_slack_ns,0.003979
dmap_top_vt,leakage_kept,0.996593
dmap_top_vt,max_delays_ns,0.941
dmap_top_vt,period_ns,0.941
dmap_top_vt,power_mw,131.618
dmap_top_vt,setup_slack_ns,0.013648
dmap_top_vt,synth_cells,19808
dmap_top_vt,timed_endpoints,32161
dmap_top_vt,wire_length_um,356796
