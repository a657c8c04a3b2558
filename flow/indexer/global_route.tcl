# Indexer global route

set here [file dirname [info script]]
source $here/setup.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
source $here/design.tcl
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
source $here/clock_balance.tcl

# Route globally
# The slices' views block M1 to M6 over them, so the top crosses them on M7
# alone. A light adjustment keeps room in the strip for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.15
global_route -congestion_report_file $results/reports/global_route_congestion.rpt -verbose

# Repair on the global routes at both corners, then route the changes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 3 -max_buffer_percent 40
set_dont_use $::env(HOLD_CELLS)

# Size the slice clock drivers again on the global routes
# The placement estimate prices every clock wire as M5, while the long branches
# run on M6 and M7, so the slices' arrivals move by up to 25 ps here.
set clock_balance_wires global_routing
trim_slice_clocks
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/reports/global_route_congestion_repaired.rpt

# Save the stage
estimate_parasitics -global_routing
report_slice_clocks $results/reports/global_route_slices.txt
puts [exec cat $results/reports/global_route_slices.txt]
report_stage global_route $results/reports
write_db $results/global_route.odb
write_def $results/global_route.def
write_guides $results/global_route.guide
puts "global_route: done"
