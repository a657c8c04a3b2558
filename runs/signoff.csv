name,figure,value
indexer,bench_query_cycles,908
indexer,cell_area_um2,7002.98
indexer,core_area_um2,112334
indexer,die_area_um2,196213
indexer,excepted_endpoints,544
indexer,exceptions,18
indexer,hold_slack_ns,0.008337
indexer,max_delays_ns,0.889
indexer,period_ns,0.889
indexer,power_mw,272.639
indexer,setup_slack_ns,0.078316
indexer,synth_cells,27156
indexer,timed_endpoints,39848
indexer,wire_length_um,675539
indexer_query_cycles,bench_query_cycles,908
indexer_query_cycles,cell_area_um2,7002.98
indexer_query_cycles,core_area_um2,112334
indexer_query_cycles,die_area_um2,196213
indexer_query_cycles,excepted_endpoints,560
indexer_query_cycles,exceptions,18
indexer_query_cycles,hold_slack_ns,0.00835
indexer_query_cycles,max_delays_ns,0.889
indexer_query_cycles,period_ns,0.889
indexer_query_cycles,power_mw,272.659
indexer_query_cycles,setup_slack_ns,0.008075
indexer_query_cycles,synth_cells,27482
indexer_query_cycles,timed_endpoints,39943
indexer_query_cycles,wire_length_um,693508
slice,cell_area_um2,3594.64
slice,core_area_um2,18259.4
slice,die_area_um2,18848.4
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.00931
slice,period_ns,0.889
slice,power_mw,68.7456
slice,setup_slack_ns,0.052115
slice,synth_cells,18447
slice,timed_endpoints,17378
slice,wire_length_um,192111
