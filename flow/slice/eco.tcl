# Slice ECO on spare cells

source $::env(ROOT)/flow/common/setup.tcl
set folder $::env(ECO_FOLDER)
read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
source $::env(ROOT)/flow/common/constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
read_spef $::env(ECO_BASE)/final.spef

# Route as the detailed route stage does
set eco_route_args [list -output_drc $folder/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
source $::env(ROOT)/flow/common/eco.tcl
