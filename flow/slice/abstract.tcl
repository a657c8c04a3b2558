# Slice views for the top

source $::env(ROOT)/flow/common/setup.tcl
set folder $::env(SLICE_BUILD)
read_db $folder/final.odb

# Read the constraints without input drivers, against the built tree and the extracted wires
set ::slice_views 1
set ::clock_tree_built 1
source $::env(ROOT)/flow/common/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $folder/final.spef

# Write this corner's timing model, and the outline with the slow corner
file mkdir $folder/abstract
set corner $::env(FLOW_CORNERS)
write_timing_model -library_name tsi_slice_$corner $folder/abstract/tsi_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/abstract/tsi_slice.lef
}
