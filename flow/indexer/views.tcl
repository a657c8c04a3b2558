# Indexer views for the attention core

source $::env(ROOT)/flow/common/setup.tcl
set corner $::env(FLOW_CORNERS)
set views $::env(HANDOFF_INDEXER)

# Link the top and every slice as routed netlists
# A view written over the slices' own timing views read up to 90 ps from flat timing at the top ports,
# because those views fold each slice's clock into its arcs and the top's wires into its pins. Read flat, the
# view sees what sign-off and the flat run see.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(VIEWS_NETLIST)
link_design -hier tsi_indexer

# Read the extracted wires of this corner, the top's and each slice's at its instance
read_spef $::env(TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(INDEXER_SDC)
set_propagated_clock [all_clocks]

# Derate the SRAMs as the slice's constraints do
# Their Liberty is a typical view only, so they take 10% each way.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# Write this corner's timing model
write_timing_model -library_name tsi_indexer_$corner $views/tsi_indexer_$corner.lib
