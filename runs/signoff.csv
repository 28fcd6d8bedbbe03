name,figure,value
vor_slice,bench_descriptor_to_setup_cycles,17
vor_slice,bench_pair_strip_triangles_per_cycle,1
vor_slice,bench_strip_triangles_per_cycle,1
vor_slice,cell_area_um2,7334.56
vor_slice,core_area_um2,44722.8
vor_slice,die_area_um2,46569.4
vor_slice,excepted_endpoints,0
vor_slice,exceptions,2
vor_slice,hold_slack_ns,0.0046
vor_slice,period_ns,0.6667
vor_slice,power_mw,170.073
vor_slice,setup_slack_ns,0.003705
vor_slice,synth_cells,26983
vor_slice,timed_endpoints,43152
vor_slice,wire_length_um,539074
vor_top,bench_descriptor_to_setup_cycles,17
vor_top,bench_pair_strip_triangles_per_cycle,1
vor_top,bench_strip_triangles_per_cycle,1
vor_top,cell_area_um2,13630.3
vor_top,core_area_um2,267101
vor_top,die_area_um2,272200
vor_top,excepted_endpoints,1504
vor_top,exceptions,11
vor_top,hold_slack_ns,0.00329
vor_top,max_delays_ns,0.6667
vor_top,period_ns,0.6667
vor_top,power_mw,739.722
vor_top,setup_slack_ns,0.000323
vor_top,synth_cells,38039
vor_top,timed_endpoints,99968
vor_top,wire_length_um,1.14186e+06
vor_top-eco,bench_descriptor_to_setup_cycles,17
vor_top-eco,bench_pair_strip_triangles_per_cycle,1
vor_top-eco,bench_strip_triangles_per_cycle,1
vor_top-eco,cell_area_um2,13705.8
vor_top-eco,core_area_um2,267101
vor_top-eco,die_area_um2,272200
vor_top-eco,excepted_endpoints,1504
vor_top-eco,exceptions,11
vor_top-eco,hold_slack_ns,0.003252
vor_top-eco,max_delays_ns,0.6667
vor_top-eco,period_ns,0.6667
vor_top-eco,power_mw,739.739
vor_top-eco,setup_slack_ns,0.000285
vor_top-eco,synth_cells,38056
vor_top-eco,timed_endpoints,100032
vor_top-eco,wire_length_um,1.15406e+06
