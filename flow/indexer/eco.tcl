# Indexer ECO on spare cells

set here [file dirname [info script]]
source $here/setup.tcl
set folder $results
read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
source $here/design.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
read_spef $::env(ECO_BASE)/final.spef

# Route as the detailed route stage does
set eco_route_args [list -output_drc $folder/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
source $::env(ROOT)/flow/common/eco.tcl
