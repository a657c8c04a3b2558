# Slice detailed route

source $::env(ROOT)/flow/common/setup.tcl
set folder $::env(SLICE_BUILD)
read_db $folder/global_route.odb
set ::clock_tree_built 1
source $::env(ROOT)/flow/common/constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Route in detail and cure antennas
detailed_route -output_drc $folder/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $folder/reports/route_antennas.rpt

# Save the stage
write_db $folder/route.odb
write_def $folder/route.def
