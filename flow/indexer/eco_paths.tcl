# Indexer ECO paths, as the flow times them and by the libraries' tables alone
# A probe that judges nothing: it reads the ECO layout and its extracted wires
# as the flow's ECO report does, prints the worst setup path from each named
# pin, then ends the place-and-route tool's own allowances for sign-off (the
# hook table_timing) and prints the same paths again.

set here [file dirname [info script]]
source $here/setup.tcl
if {[info commands ::tool_hook_table_timing] eq ""} {
    error "eco paths: the hooks give no way to time by the tables alone"
}
foreach name {ECO_PATHS_FROM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco paths: $name is not set"
    }
}
read_db $results/eco.odb
set ::clock_tree_built 1
source $here/design.tcl
set_propagated_clock [all_clocks]
read_spef $results/eco.spef
set_cmd_units -time ps -capacitance fF

proc print_paths {reading} {
    foreach name $::env(ECO_PATHS_FROM) {
        set pins [get_pins -quiet $name]
        if {[llength $pins] == 0} {
            error "eco paths: no pin $name"
        }
        puts "eco paths: $reading, from $name"
        report_checks -from $pins -path_delay max -fields {cap slew} -digits 1
        set path [lindex [find_timing_paths -from $pins -path_delay max] 0]
        puts [format "eco paths: %s, from %s, slack %.1f ps" $reading $name [sta::time_sta_ui [$path slack]]]
    }
    puts [format "eco paths: %s, worst setup slack %.1f ps" $reading [worst_slack -max]]
}

print_paths "flow's timing"
flow_hook table_timing
print_paths "tables alone"
