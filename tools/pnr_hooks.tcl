# Steps of the place and route tool

# Time every stage as sign-off will, after the constraints are read
proc tool_hook_constraints {} {
    set_signoff_aim
}

# Buffer the nets of ports under case analysis as well, such as scan_en
proc tool_hook_held_ports {} {
    repair_design -case_ports
}

# End the run with a failure on unplaced or illegal cells, unconnected supplies, unclocked registers or untimed
# ports, once the command line asks for a run record
proc tool_hook_checks {stage} {
    if {$stage eq "floorplan"} {
        check_run {power_grid clocked timed}
    } else {
        check_run {placement power_grid clocked timed}
    }
}
