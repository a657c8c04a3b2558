# Indexer views for the attention core

source $::env(ROOT)/flow/common/setup.tcl
set corner $::env(FLOW_CORNERS)
set views $::env(HANDOFF_INDEXER)

# Read the slices through their own views of this corner
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $::env(INDEXER_RESULTS)/final.odb

# Read the constraints against the built tree and the extracted wires
set ::clock_tree_built 1
read_sdc $::env(INDEXER_SDC)
flow_hook constraints
set_propagated_clock [all_clocks]
read_spef $::env(INDEXER_RESULTS)/final.spef

# Write this corner's timing model, and the outline with the slow corner
write_timing_model -library_name tsi_indexer_$corner $views/tsi_indexer_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tsi_indexer.lef
}
