name,figure,value
slice,bench_query_cycles,908
slice,cell_area_um2,3873.1
slice,core_area_um2,16816.3
slice,die_area_um2,17388
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.00883
slice,period_ns,0.889
slice,power_mw,68.0489
slice,setup_slack_ns,0.06708
slice,synth_cells,18705
slice,timed_endpoints,17378
slice,wire_length_um,195002
