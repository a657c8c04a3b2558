# Indexer steps of the place and route tool

source [file join [file dirname [info script]] pnr_hooks.tcl]

# Let repair spend area for speed
# The strip holds five times more free area than cells, so area is cheap there
# and the repair should not stop at a target it judges out of reach.
proc tool_hook_indexer_repair {} {
    set_opt_config -area_per_period 20
}
