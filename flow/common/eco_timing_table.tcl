# ECO patch timing table

set folder [lindex $argv 0]
set corner_names {slow SS fast FF}
set rows {}
set paths {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        set file $folder/eco_timing_${mode}_${corner}.txt
        if {![file exists $file]} {
            puts stderr "eco timing: no report $file"
            exit 1
        }
        set channel [open $file]
        set values [dict create]
        while {[gets $channel line] >= 0} {
            switch [lindex $line 0] {
                row {
                    lassign $line kind row_mode row_corner check patch design
                    dict set values $check [list $patch $design]
                }
                path {
                    lappend paths [lrange $line 1 end]
                }
            }
        }
        close $channel
        foreach check {setup hold} {
            if {![dict exists $values $check]} {
                puts stderr "eco timing: $file has no $check row"
                exit 1
            }
        }
        lappend rows [list $mode [dict get $corner_names $corner] {*}[dict get $values setup] {*}[dict get $values hold]]
    }
}

# Write the table and the worst patch paths of each check
set misses 0
set lines {}
lappend lines "ECO timing by the libraries' tables on the extracted wires, slack in ps"
lappend lines ""
lappend lines [format "%-6s %-6s %14s %14s %14s %14s" Mode Corner "Setup, patch" "Setup, design" "Hold, patch" "Hold, design"]
foreach row $rows {
    lassign $row mode corner setup_patch setup_design hold_patch hold_design
    lappend lines [format "%-6s %-6s %14.1f %14.1f %14.1f %14.1f" $mode $corner $setup_patch $setup_design $hold_patch $hold_design]
    foreach slack [list $setup_patch $hold_patch] {
        if {$slack < 0} {
            incr misses
        }
    }
}
foreach check {setup hold} {
    lappend lines ""
    lappend lines "Worst $check paths through the patch"
    set ranked [lsort -real -index 3 [lmap path $paths {
        if {[lindex $path 0] ne $check} continue
        set path
    }]]
    foreach path [lrange $ranked 0 4] {
        lassign $path check mode corner slack start end
        lappend lines [format "  %-5s %-4s %7.1f  %s -> %s" $mode [dict get $corner_names $corner] $slack $start $end]
    }
}
lappend lines ""
lappend lines [expr {$misses ? "$misses patch slacks below zero" : "every patch slack met"}]
set channel [open $folder/eco_timing.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
