# Slice ECO timing on the extracted wires

source $::env(ROOT)/flow/common/setup.tcl
set folder $::env(ECO_FOLDER)
read_db $folder/eco.odb
set ::clock_tree_built 1
source $::env(ROOT)/flow/common/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $folder/eco.spef
report_stage eco $folder/reports
