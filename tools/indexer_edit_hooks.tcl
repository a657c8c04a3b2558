# Indexer edit steps of the place and route tool

# Open an edit of the routed top, and place, route and extract it
# The tool's own edit command places the cells that changed and routes the
# nets that changed, with the rest of the wiring kept. It closes with the
# incremental global route.
proc tool_hook_edit_open {} {
    follow_edits
    return open
}
proc tool_hook_edit_route {} {
    set result [follow_edits -detailed]
    global_route -end_incremental
    return $result
}
