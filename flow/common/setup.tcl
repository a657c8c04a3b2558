# Libraries and hooks

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Read the timing views of each corner
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
}
foreach corner $flow_corners {
    set corner_option [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
    foreach library [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
        read_liberty {*}$corner_option $library
    }
}

# Load the tool's own steps, if the tool has any
proc flow_hook {name args} {
    if {[info commands ::tool_hook_$name] ne ""} {
        ::tool_hook_$name {*}$args
    }
}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# Report a stage's timing, size and threshold mix
proc report_stage {stage folder} {
    file mkdir $folder
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $folder/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
        > $folder/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${stage}_electrical.rpt
    check_setup -verbose > $folder/${stage}_constraints.rpt

    # Count cells, flops and SLVT cells, leaving out macros and taps
    set cells 0
    set slvt 0
    set flops 0
    set area 0.0
    set placed_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set inst_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set placed_area [expr {$placed_area + $inst_area}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + $inst_area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            incr flops
        }
    }

    # Write the summary line and name the checks that end the run
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set summary [format "%s: setup slack %.1f ps, tns %.1f ps, hold slack %.1f ps, %d cells, %d flops, %.1f%% SLVT, %.1f um2 of cells, utilization %.1f%%" \
        $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
        $cells $flops [expr {100.0 * $slvt / max($cells, 1)}] $area [expr {100.0 * $placed_area / $core_area}]]
    puts $summary
    set channel [open $folder/${stage}_summary.txt w]
    puts $channel $summary
    close $channel
    flow_hook checks $stage
}
