name,figure,value
dse_slice,bench_row_cycles,4615
dse_slice,cell_area_um2,303836
dse_slice,core_area_um2,452471
dse_slice,die_area_um2,462944
dse_slice,excepted_endpoints,0
dse_slice,exceptions,1
dse_slice,hold_slack_ns,0.108884
dse_slice,period_ns,8.474
dse_slice,power_mw,26.2659
dse_slice,setup_slack_ns,2.97354
dse_slice,synth_cells,14630
dse_slice,timed_endpoints,14016
dse_slice,wire_length_um,551744
dse_top,bench_row_cycles,5325
dse_top,cell_area_um2,416118
dse_top,core_area_um2,6.54278e+06
dse_top,die_area_um2,6.58409e+06
dse_top,excepted_endpoints,846
dse_top,exceptions,28
dse_top,hold_slack_ns,0.072395
dse_top,max_delays_ns,8.474
dse_top,period_ns,8.474
dse_top,power_mw,138.441
dse_top,setup_slack_ns,-0.944946
dse_top,synth_cells,14527
dse_top,timed_endpoints,18168
dse_top,wire_length_um,1.99523e+06
