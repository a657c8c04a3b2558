# Slice finish

source $::env(ROOT)/flow/common/setup.tcl
set folder $::env(SLICE_BUILD)
read_db $folder/route.odb
set ::clock_tree_built 1
source $::env(ROOT)/flow/common/constraints.tcl
set_propagated_clock [all_clocks]

# Fill every gap in the rows, keeping the taps
# Decap cells fill the wide gaps, as in the kit's own flow, because plain fillers are one or half a site wide
# and would add over 200,000 instances. A gap takes the threshold of its neighbours, so fillers of all three
# are offered, RVT for the clock gates.
set fillers {}
foreach threshold {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$threshold
    }
}
filler_placement $fillers
global_connect
check_placement

# Save the final database, layout and netlist for extraction
write_db $folder/final.odb
write_def $folder/final.def
write_verilog $folder/final.v
