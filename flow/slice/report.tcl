# Slice timing on the extracted wires

source $::env(ROOT)/flow/common/setup.tcl
set folder $::env(SLICE_BUILD)
read_db $folder/final.odb
set ::clock_tree_built 1
source $::env(ROOT)/flow/common/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $folder/final.spef
report_stage final $folder/reports
