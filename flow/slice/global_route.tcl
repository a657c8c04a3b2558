# Slice global route

source $::env(ROOT)/flow/common/setup.tcl
set folder $::env(SLICE_BUILD)
read_db $folder/cts.odb
set ::clock_tree_built 1
source $::env(ROOT)/flow/common/constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Route on M2 to M6, under the M6 supply straps that the top lands on
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -congestion_report_file $folder/reports/congestion.rpt -verbose

# Repair on the global routes at both corners, then route the changes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_vt_swap
source $::env(ROOT)/flow/slice/output_hold.tcl
hold_outputs_past_mean 40
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 3 -max_buffer_percent 40
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement
global_route -end_incremental

# Save the stage
estimate_parasitics -global_routing
report_stage global_route $folder/reports
write_db $folder/global_route.odb
write_def $folder/global_route.def
