# ECO patch timing

# Write the worst slack through the patch cells and of the whole design, and the worst patch paths
# The patch cells are the spares that the ECO took (reports/eco_spares.txt). A path counts when it passes an
# output of one of them, ends at a data pin of a patch flop, or passes a base driver that the patch loads, since
# the patch's wire slows the released paths from that driver too.
proc report_patch_timing {mode corner folder} {
    set outputs {}
    set data_pins {}
    set channel [open $folder/eco_spares.txt]
    while {[gets $channel line] >= 0} {
        set spare [lindex $line 1]
        foreach pin [get_pins -quiet $spare/*] {
            set direction [get_property $pin direction]
            set name [get_property $pin lib_pin_name]
            if {$direction eq "output"} {
                lappend outputs $pin
                continue
            }
            if {$name eq "D"} {
                lappend data_pins $pin
            }
            if {$name ne "CLK"} {
                foreach net [get_nets -quiet -of_objects $pin] {
                    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                        lappend outputs $driver
                    }
                }
            }
        }
    }
    close $channel
    set outputs [lsort -unique $outputs]
    if {![llength $outputs]} {
        error "eco timing: no patch cell outputs in $folder/eco_spares.txt"
    }

    # Gather the worst patch paths of each kind
    set rows {}
    array set top_paths {setup {} hold {}}
    set paths_file $folder/eco_patch_${mode}_${corner}.rpt
    file delete $paths_file
    foreach {check delay} {setup max hold min} {
        set ends [concat \
            [find_timing_paths -through $outputs -path_delay $delay -group_path_count 20 -endpoint_path_count 1] \
            [find_timing_paths -to $data_pins -path_delay $delay -group_path_count 20 -endpoint_path_count 1]]
        set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends]
        if {![llength $ends]} {
            error "eco timing: no $check path through the patch in mode $mode at $corner"
        }
        set patch_slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        set design_slack [worst_slack -$delay]
        lappend rows [list $check $patch_slack $design_slack]
        set listed [dict create]
        foreach end $ends {
            set key [get_full_name [$end endpoint]]
            if {[dict exists $listed $key] || [dict size $listed] >= 5} continue
            dict set listed $key 1
            lappend top_paths($check) [list path $check $mode $corner \
                [format %.1f [sta::time_sta_ui [$end slack]]] [get_full_name [$end startpoint]] $key]
        }
        with_output_to_variable text {
            report_checks -through $outputs -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1
        }
        set channel [open $paths_file a]
        puts $channel "Worst $check paths through the patch, mode $mode, $corner corner"
        puts $channel $text
        close $channel
    }

    # Write one row a check, then the worst paths
    set channel [open $folder/eco_timing_${mode}_${corner}.txt w]
    foreach row $rows {
        lassign $row check patch_slack design_slack
        puts $channel [format "row %s %s %s %.1f %.1f" $mode $corner $check $patch_slack $design_slack]
        puts [format "eco timing: %s %s %s, patch %.1f ps, design %.1f ps" $mode $corner $check $patch_slack $design_slack]
    }
    foreach check {setup hold} {
        foreach path $top_paths($check) {
            puts $channel $path
        }
    }
    close $channel
}
