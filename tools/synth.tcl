# Synthesis of one level

lassign $argv level out_dir
set parameters {}
set by_module 0
foreach word [lrange $argv 2 end] {
    if {$word eq "by_module"} {
        set by_module 1
    } else {
        lappend parameters $word
    }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set rtl [expr {[info exists ::env(SYNTH_RTL_DIR)] ? [file normalize $::env(SYNTH_RTL_DIR)] : "$root/rtl"}]
file mkdir $out_dir

# Pick the level
switch $level {
    slice {
        set top tsi_slice
        set sources [concat [glob $rtl/common/*.v] [glob $rtl/slice/*.v]]
        set sdc $root/constraints/slice_func.sdc
    }
    indexer {
        set top tsi_indexer
        set sources [concat [glob $rtl/common/*.v] [glob $rtl/top/*.v] \
            $rtl/slice/tsi_slice.v]
        set sdc $root/constraints/indexer_func.sdc
    }
    default {
        error "synth.tcl: unknown level '$level', expected slice or indexer"
    }
}
puts "synth: $level ($top) from $rtl into $out_dir [join $parameters]"

# Read the slow corner, macros last
foreach library [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Time the slice by its abstract once one is written, else leave it a box
set options [list -top $top]
if {$level eq "indexer"} {
    set slice_view $root/build/slice/abstract/tsi_slice_slow.lib
    if {[file exists $slice_view]} {
        puts "synth: slice timing from $slice_view"
        read_liberty $slice_view
    }
    lappend options -blackbox tsi_slice
}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}[lsort $sources]

# Count cells by module for a trial, with the logic still optimized across module borders
if {$by_module} {
    set_keep_hierarchy -all -across
}

# Keep every register of the source under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Let the constraints source the sign-off helper
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

synthesize -stages $out_dir/stages

# Write the netlist and its reports
write_netlist $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
if {$by_module} {
    report_cell_usage > $out_dir/modules.rpt
}
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_results

# Count cells by kind from the usage report
set counts [dict create cells 0 logic_cells 0 flops 0 slvt 0 macros 0 area 0.0]
set report [open $out_dir/cells.rpt]
while {[gets $report line] >= 0} {
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} continue
    lassign $line count area cell
    if {![regexp {_ASAP7_75t_|^fakeram|^tsi_slice$} $cell]} continue
    dict incr counts cells $count
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[regexp {^(fakeram|tsi_slice$)} $cell]} {
        dict incr counts macros $count
    } elseif {![regexp {^(BUF|TIE|HB)} $cell]} {
        dict incr counts logic_cells $count
    }
    if {[regexp {^(DFF|SDF)} $cell]} {
        dict incr counts flops $count
    }
    if {[string match *_ASAP7_75t_SL $cell]} {
        dict incr counts slvt $count
    }
}
close $report
dict set counts area [format %.1f [dict get $counts area]]

# Add up a module's cells with those of the modules below it
proc module_cells {modules name} {
    lassign [dict get $modules $name] cells below
    foreach {count child} $below {
        incr cells [expr {$count * [module_cells $modules $child]}]
    }
    return $cells
}
if {$by_module} {
    set modules [dict create]
    set report [open $out_dir/modules.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {^=== (\S+) ===$} $line -> module]} {
            dict set modules $module {0 {}}
        } elseif {[regexp {^\s+(\d+)\s+[\d.]+ cells$} $line -> cells]} {
            dict set modules $module [list $cells {}]
        } elseif {[regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child] && $child ne "submodules"} {
            dict set modules $module [list [lindex [dict get $modules $module] 0] \
                [concat [lindex [dict get $modules $module] 1] $count $child]]
        }
    }
    close $report
    foreach module [dict keys $modules] {
        if {[string match tsi_slice_score_array* $module]} {
            dict set counts score_array_cells [module_cells $modules $module]
        }
    }
}
dict set counts slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
set summary [open $out_dir/summary.txt w]
dict for {key value} $counts {
    puts $summary "$key $value"
}
close $summary
puts "synth: $counts"
