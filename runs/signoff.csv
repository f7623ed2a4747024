name,figure,value
dse_slice,bench_row_cycles,4616
dse_slice,cell_area_um2,303751
dse_slice,core_area_um2,452471
dse_slice,die_area_um2,462944
dse_slice,excepted_endpoints,0
dse_slice,exceptions,1
dse_slice,hold_slack_ns,0.11301
dse_slice,period_ns,8.474
dse_slice,power_mw,23.7308
dse_slice,setup_slack_ns,2.97345
dse_slice,synth_cells,14630
dse_slice,timed_endpoints,14016
dse_slice,wire_length_um,562648
dse_top,bench_row_cycles,4616
dse_top,cell_area_um2,428777
dse_top,core_area_um2,6.65263e+06
dse_top,die_area_um2,6.69429e+06
dse_top,excepted_endpoints,280
dse_top,exceptions,24
dse_top,hold_slack_ns,0.116419
dse_top,max_delays_ns,8.474
dse_top,period_ns,8.474
dse_top,power_mw,135.794
dse_top,setup_slack_ns,0.587514
dse_top,synth_cells,14815
dse_top,timed_endpoints,18288
dse_top,wire_length_um,2.18054e+06
