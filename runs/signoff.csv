name,figure,value
dse_slice,bench_row_cycles,4615
dse_slice,cell_area_um2,303747
dse_slice,core_area_um2,452471
dse_slice,die_area_um2,462944
dse_slice,excepted_endpoints,0
dse_slice,exceptions,1
dse_slice,hold_slack_ns,0.112944
dse_slice,period_ns,8.474
dse_slice,power_mw,23.731
dse_slice,setup_slack_ns,2.83342
dse_slice,synth_cells,14630
dse_slice,timed_endpoints,14016
dse_slice,wire_length_um,562646
dse_top,bench_row_cycles,4615
dse_top,cell_area_um2,385164
dse_top,core_area_um2,6.65263e+06
dse_top,die_area_um2,6.69429e+06
dse_top,excepted_endpoints,288
dse_top,exceptions,26
dse_top,hold_slack_ns,0.113985
dse_top,max_delays_ns,8.474
dse_top,period_ns,8.474
dse_top,power_mw,137.509
dse_top,setup_slack_ns,0.698257
dse_top,synth_cells,14700
dse_top,timed_endpoints,18180
dse_top,wire_length_um,2.08163e+06
dse_top_eco1,bench_row_cycles,4615
dse_top_eco1,cell_area_um2,385578
dse_top_eco1,core_area_um2,6.65263e+06
dse_top_eco1,die_area_um2,6.69429e+06
dse_top_eco1,excepted_endpoints,288
dse_top_eco1,exceptions,26
dse_top_eco1,hold_slack_ns,0.113985
dse_top_eco1,max_delays_ns,8.474
dse_top_eco1,period_ns,8.474
dse_top_eco1,power_mw,137.51
dse_top_eco1,setup_slack_ns,0.698257
dse_top_eco1,synth_cells,14728
dse_top_eco1,timed_endpoints,18180
dse_top_eco1,wire_length_um,2.08505e+06
