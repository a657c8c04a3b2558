# Slice ECO timing on the extracted wires

# Load one corner alone, because with both loaded the fast corner takes the slow delays on some paths and hides
# hold misses
source $::env(ROOT)/flow/common/setup.tcl
set folder $::env(ECO_FOLDER)
set mode $::env(ECO_MODE)
set corner [lindex $flow_corners 0]
read_db $folder/eco.odb
set ::clock_tree_built 1

# Read the mode's constraints and the extracted wires
set ::env(FLOW_SDC) $::env(ROOT)/constraints/slice_$mode.sdc
source $::env(ROOT)/flow/common/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $folder/eco.spef
set_cmd_units -time ps -capacitance fF

# Time by the libraries' tables, as sign-off does
flow_hook table_timing
if {$mode eq "func" && $corner eq "slow"} {
    report_stage eco $folder/reports
}
source $::env(ROOT)/flow/common/eco_timing.tcl
report_patch_timing $mode $corner $folder/reports
