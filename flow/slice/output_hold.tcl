# Early target at the slice's outputs, for the flow's hold repair only
#
# The early budget of every output group is 0 ps: the SDC lets an output change from the slice's mean clock
# arrival on. The top's registers that take these outputs sit behind a longer, derated tree, so a slice output
# that changes that early costs the top hold buffers, and their delay at SS counts in the top's share of the
# port budget. Release 1.2's slice carried delay cells on its output paths, and the top put 1,154 hold buffers
# on them. The first slice with the spare pool carried none, the top put 4,068 there, and the top's shares of
# result_*, drain_* and stall went over their budgets (flat run flat_007). The slice pays the margin instead:
# its outputs have over 110 ps of setup slack at SS. 40 ps brings the earliest clock-to-output of every output
# group in the fast view back to within 4 ps of release 1.2's or above it. Sign-off still reads the SDC's
# early budget of 0 ps, so this target is the flow's alone.
proc hold_outputs_past_mean {margin_ps} {
    set outputs [get_ports {result_* drain_valid drain_mask[*] drain_offset[*] stall}]
    set_output_delay {*}[at_mean_arrival core_clk] -min [expr {-$margin_ps}] $outputs
    puts "output hold: [llength $outputs] outputs held $margin_ps ps past the mean clock arrival"
}
