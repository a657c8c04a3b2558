# Indexer ECO timing on the extracted wires

# Load one corner alone, because with both loaded the fast corner takes the slow delays on some paths and hides
# hold misses
source $::env(ROOT)/flow/common/setup.tcl
set results $::env(INDEXER_RESULTS)
set mode $::env(ECO_MODE)
set corner [lindex $flow_corners 0]
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB_[string toupper $corner])
read_db $results/eco.odb
set ::clock_tree_built 1

# Read the mode's constraints and the extracted wires
if {$mode eq "shift"} {
    set ::env(INDEXER_SDC) $::env(INDEXER_SHIFT_SDC)
}
source [file dirname [info script]]/design.tcl
set_propagated_clock [all_clocks]
read_spef $results/eco.spef
set_cmd_units -time ps -capacitance fF

# Time by the libraries' tables, as sign-off does
flow_hook table_timing
if {$mode eq "func" && $corner eq "slow"} {
    report_stage eco $results/reports
}
source $::env(ROOT)/flow/common/eco_timing.tcl
report_patch_timing $mode $corner $results/reports
