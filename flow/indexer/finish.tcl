# Indexer finish

set here [file dirname [info script]]
source $here/setup.tcl
read_db $results/route_eco.odb
set ::clock_tree_built 1
source $here/design.tcl
set_propagated_clock [all_clocks]

# Trim the slice clocks on the extracted routes
# The global routes' estimate leaves the top's tree about 30 ps later than the
# routed one, and the branches move by their own amounts. The routes, with the
# parting edit, are extracted with the vias priced (see the extraction step)
# before this stage.
read_spef $results/route_eco.spef
source $here/clock_balance.tcl
source $here/clock_trim.tcl
trim_slice_thresholds

# Move logic cells from SLVT to LVT where setup slack allows
# SLVT logic leaks about nine times as much as LVT at SS, and repair left
# about 8,500 such cells in the top. The cells on paths into or out of a slice
# keep theirs, since the slice port budgets bound the top's share there. The
# margin holds in this session's timing, which read the worst setup slack
# 52 ps under sign-off's (25.1 against 77.5 ps) on the first layout with it.
source $here/thresholds.tcl
recover_thresholds 25 $results/reports/thresholds.txt

# Fill every gap in the rows, keeping the taps
# Decap cells fill the wide gaps, because plain fillers are one or half a site
# wide and would add several hundred thousand instances in the strip. Fillers
# of all three thresholds are offered, RVT for the clock gates.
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
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
puts "finish: done"
