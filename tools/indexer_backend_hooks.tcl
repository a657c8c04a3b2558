# Indexer tree steps of the place and route tool

source [file join [file dirname [info script]] indexer_pnr_hooks.tcl]

# Bound the skew and the sink slew of a tree
# The builder otherwise spends skew on setup, which moves the port registers
# away from the mean arrival that the port budgets count from.
proc tool_hook_tree_limits {} {
    return {-max_skew 20 -max_slew 50}
}

# Return the cells that feed the given pins and that the other pins feed, up to registers
# The tool walks the fan-in and fan-out with commands of its own names.
proc tool_hook_cone_cells {inputs outputs} {
    return [concat [get_fanin -to $inputs -only_cells] [get_fanout -from $outputs -only_cells]]
}
