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

# Write the mean register arrival against the clock pin's slew
# The timing view gives only the earliest and latest register, and the
# arrivals lean late, so the top balances its tree to this mean instead.
set channel [open $folder/abstract/tsi_slice_${corner}_insertion.txt w]
puts $channel "# slew_ps mean_arrival_ps, $corner corner"
foreach slew {0 10 20 40 80} {
    set_input_transition $slew [get_ports core_clk]
    puts $channel [format "%d %.2f" $slew [mean_clock_arrival core_clk]]
}
close $channel
