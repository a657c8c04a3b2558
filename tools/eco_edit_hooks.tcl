# ECO edit steps of the place and route tool

# Open an edit of a routed layout
# The tool's own edit command routes the nets whose pins changed and keeps the other wires. The ECO fixes every
# cell before the edit, so the command moves none and leaves the fillers in place.
proc tool_hook_eco_open {} {
    follow_edits
    return open
}

# Route the changed nets on the global grid and close the edit
proc tool_hook_eco_global_route {} {
    set result [follow_edits]
    global_route -end_incremental
    return [dict filter $result key overflow edges]
}

# Extract the routed edit for its timing report
proc tool_hook_eco_extract {} {
    extract_parasitics -for_timing -selective
}
