name,figure,value
dmap_part,bench_fb_latency_cycles,10
dmap_part,cell_area_um2,3537.73
dmap_part,core_area_um2,9244.19
dmap_part,die_area_um2,9456
dmap_part,excepted_endpoints,0
dmap_part,exceptions,1
dmap_part,hold_slack_ns,0.003091
dmap_part,period_ns,1
dmap_part,power_mw,36.3659
dmap_part,setup_slack_ns,0.045226
dmap_part,synth_cells,23471
dmap_part,timed_endpoints,15820
dmap_part,wire_length_um,127917
sorong_dmap,bench_sym_per_kcycle,4000
sorong_dmap,cell_area_um2,7570.23
sorong_dmap,core_area_um2,69133.7
sorong_dmap,die_area_um2,70182.1
sorong_dmap,excepted_endpoints,84
sorong_dmap,exceptions,9
sorong_dmap,hold_slack_ns,0.001865
sorong_dmap,max_delays_ns,11
sorong_dmap,period_ns,1
sorong_dmap,power_mw,224.101
sorong_dmap,setup_slack_ns,0.00323
sorong_dmap,synth_cells,36267
sorong_dmap,timed_endpoints,48486
sorong_dmap,wire_length_um,612648
