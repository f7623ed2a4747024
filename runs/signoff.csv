name,figure,value
dse_slice,bench_row_cycles,5325
dse_slice,cell_area_um2,292057
dse_slice,core_area_um2,432517
dse_slice,die_area_um2,442597
dse_slice,excepted_endpoints,0
dse_slice,exceptions,1
dse_slice,hold_slack_ns,0.091236
dse_slice,period_ns,8.474
dse_slice,power_mw,23.99
dse_slice,setup_slack_ns,2.92771
dse_slice,synth_cells,13449
dse_slice,timed_endpoints,12932
dse_slice,wire_length_um,498056
