# ECO edit steps of the place and route tool

# Open an edit of a routed layout, then route and extract it
# The tool's own edit command routes the nets whose pins changed and keeps the other wires. The ECO fixes every
# cell before the edit, so the command moves none and leaves the fillers in place.
proc tool_hook_eco_open {} {
    follow_edits
    return open
}
proc tool_hook_eco_route {} {
    set result [follow_edits -detailed -route_args [join $::eco_route_args]]
    global_route -end_incremental
    return $result
}
