name,figure,value
vor_slice,bench_descriptor_to_setup_cycles,17
vor_slice,bench_pair_strip_triangles_per_cycle,1
vor_slice,bench_strip_triangles_per_cycle,1
vor_slice,cell_area_um2,6748.76
vor_slice,core_area_um2,44722.8
vor_slice,die_area_um2,46569.4
vor_slice,excepted_endpoints,0
vor_slice,exceptions,2
vor_slice,hold_slack_ns,0.002879
vor_slice,period_ns,0.6667
vor_slice,power_mw,168.461
vor_slice,setup_slack_ns,0.059486
vor_slice,synth_cells,26990
vor_slice,timed_endpoints,43152
vor_slice,wire_length_um,557437
