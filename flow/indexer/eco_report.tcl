# Indexer ECO timing on the extracted wires

set here [file dirname [info script]]
source $here/setup.tcl
read_db $results/eco.odb
set ::clock_tree_built 1
source $here/design.tcl
set_propagated_clock [all_clocks]
read_spef $results/eco.spef
report_stage eco $results/reports
