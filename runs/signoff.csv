name,figure,value
indexer,bench_query_cycles,908
indexer,cell_area_um2,6934.01
indexer,core_area_um2,112334
indexer,die_area_um2,196213
indexer,excepted_endpoints,544
indexer,exceptions,18
indexer,hold_slack_ns,0.007416
indexer,max_delays_ns,0.889
indexer,period_ns,0.889
indexer,power_mw,273
indexer,setup_slack_ns,0.077976
indexer,synth_cells,27061
indexer,timed_endpoints,39848
indexer,wire_length_um,687102
slice,cell_area_um2,3512.04
slice,core_area_um2,18259.4
slice,die_area_um2,18848.4
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.008774
slice,period_ns,0.889
slice,power_mw,68.656
slice,setup_slack_ns,0.044167
slice,synth_cells,18447
slice,timed_endpoints,17378
slice,wire_length_um,194584
