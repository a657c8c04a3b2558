# Route an ECO edit and check it (sourced by flow/common/eco.tcl at the top level)
#
# The dict changed holds the nets whose pins the edit changed. Every other routed net is held as special wiring
# while they are routed; cells move off spares whose pins the router cannot reach or that lie under markers;
# clock nets that the router moved get their own wires back; and the changed nets are kept at the clock nets'
# rule spacing.
set result [route_with_access 1]
puts "eco: routed $result"

# Route the marked nets again while markers remain
# The router goes on from the wires left and can stay stuck at a spare whose pins lie close to fixed wiring. A
# patch cell on a spare under a marker moves to another spare, and the edit is routed again from the global
# route. Other marked nets that the edit changed lose their wires and are led afresh inside their guides. A held
# net is never taken off.
proc route_markers {report} {
    if {![file exists $report]} {
        error "eco: the router wrote no report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                dict set nets $name 1
            }
        }
    }
    set boxes [regexp -all -inline -line {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    return [list [regexp -all -line {^violation type} $text] [dict keys $nets] $boxes]
}
set drc_report [lindex $eco_route_args [expr {[lsearch -exact $eco_route_args -output_drc] + 1}]]
set units [$block getDbUnitsPerMicron]
foreach round {1 2 3 4 5 6} {
    lassign [route_markers $drc_report] markers names boxes
    if {$markers == 0} break
    set under [dict create]
    foreach {line x0 y0 x1 y1} $boxes {
        dict for {name spare} $assigned {
            set box [$spare getBBox]
            if {[$box xMin] <= $x1 * $units && [$box xMax] >= $x0 * $units \
                    && [$box yMin] <= $y1 * $units && [$box yMax] >= $y0 * $units} {
                dict set under $name 1
            }
        }
    }
    if {[dict size $under]} {
        puts "eco: $markers markers, moving [dict size $under] patch cells off the spares under them"
        if {[flow_hook eco_open] eq ""} {
            global_route -start_incremental
        }
        foreach name [dict keys $under] {
            move_off_spare $name
        }
        route_with_access 1
        continue
    }
    set marked {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [dict exists $changed $net] && ![dict exists $holds $net]} {
            lappend marked $net
        }
    }
    destroy_wires $marked
    puts "eco: $markers markers, routing [llength $marked] marked nets again"
    detailed_route {*}$eco_route_args
}
set markers [lindex [route_markers $drc_report] 0]
if {$markers} {
    error "eco: $markers router markers remain"
}

# Read nets' records from a DEF's NETS section
proc def_net_record {path names} {
    set records [dict create]
    set channel [open $path]
    set inside 0
    set name ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        set text [string trim $line]
        if {[string match "- *" $text]} {
            set name [lindex [split $text] 1]
            set record $text
        } else {
            append record " " $text
        }
        if {$name ne "" && [string index $text end] eq ";"} {
            if {$name in $names} {
                dict set records $name $record
            }
            set name ""
        }
    }
    close $channel
    return $records
}
# Build a net's wire again from its record, as a DEF reader does
proc restore_wire {net record} {
    set tech [[ord::get_db] getTech]
    set rule [$net getNonDefaultRule]
    set start [string first "+ ROUTED " $record]
    if {$start < 0} {
        error "restore: no routed wire in the record of [$net getName]"
    }
    set text [string range $record [expr {$start + 9}] end]
    set text [regsub {\s*;\s*$} $text ""]
    set text [regsub -all {\+ [A-Z].*$} $text ""]
    set tokens [regexp -all -inline {\S+} $text]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set index 0
    set count [llength $tokens]
    set x ""
    set y ""
    set new_path 1
    while {$index < $count} {
        set token [lindex $tokens $index]
        if {$token eq "NEW"} {
            set new_path 1
            incr index
            continue
        }
        if {$new_path} {
            set layer [$tech findLayer $token]
            incr index
            set taper 0
            if {[lindex $tokens $index] eq "TAPER"} {
                set taper 1
                incr index
            }
            if {$rule ne "NULL" && !$taper} {
                $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
            } else {
                $encoder newPath $layer ROUTED
            }
            set new_path 0
            continue
        }
        if {$token eq "("} {
            set close [lsearch -start $index $tokens ")"]
            set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
            set px [lindex $values 0]
            set py [lindex $values 1]
            if {$px eq "*"} { set px $x }
            if {$py eq "*"} { set py $y }
            if {[llength $values] == 3} {
                $encoder addPoint $px $py [lindex $values 2]
            } else {
                $encoder addPoint $px $py
            }
            set x $px
            set y $py
            set index [expr {$close + 1}]
            continue
        }
        if {$token eq "RECT"} {
            set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
            $encoder addRect {*}$values
            set index [expr {$index + 7}]
            continue
        }
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
            $encoder addTechVia $via
        } else {
            set via [[$net getBlock] findVia $token]
            if {$via eq "NULL"} {
                error "restore: unknown word $token in the record of [$net getName]"
            }
            $encoder addVia $via
        }
        incr index
    }
    $encoder end
}

# Give each clock net that the router moved its own wire back, and lead the patch around it
# The router moves a clock net's segments to make room, since a clock net keeps its wider spacing only as a routed
# net. Its wire is built again from the base's DEF and held as special wiring, and the patch nets at the markers
# that it then meets are taken off and routed again, up to three times.
# Count the markers on a net that the router may move
# A held clock net lies on its widened shapes, which meet other held wires and the width rules wherever the base
# placed them by the rule itself. Such markers name held nets alone and are left to the check of the whole layout
# once every net has its own wires back.
proc patch_markers {report} {
    if {![file exists $report]} {
        error "eco: the router wrote no report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set count 0
    foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$::block findNet $name]
                if {$net ne "NULL" && ![dict exists $::holds $net]} {
                    incr count
                    break
                }
            }
        }
    }
    if {$count == 0 && [regexp -all -line {^violation type} $text] && ![regexp -line {^\s*srcs:} $text]} {
        error "eco: $report lists markers without sources"
    }
    return $count
}
proc moved_clocks {} {
    set moved {}
    dict for {net shapes} $::clock_shapes {
        if {![dict exists $::holds $net] && [wire_shapes [$net getWire]] ne $shapes} {
            lappend moved $net
        }
    }
    return $moved
}
foreach round {1 2 3} {
    set moved [moved_clocks]
    if {![llength $moved]} break
    set names [lmap net $moved {$net getName}]
    puts "eco: the router moved [llength $moved] clock nets, which get their own wires back: $names"
    set records [def_net_record $reports/eco_base.def $names]
    foreach net $moved {
        restore_wire $net [dict get $records [$net getName]]
        hold_net $net
    }
    drt::check_drc -output_file $reports/eco_clock_check_$round.rpt
    lassign [route_markers $reports/eco_clock_check_$round.rpt] markers names boxes
    set marked {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [dict exists $changed $net] && ![dict exists $holds $net]} {
            lappend marked $net
        }
    }
    puts "eco: $markers markers at the restored clock nets, routing [llength $marked] patch nets again"
    destroy_wires $marked
    log_begin $reports/eco_router_clocks_$round.log
    set failed [catch {detailed_route {*}$eco_route_args} result]
    log_end
    if {$failed} {
        error "eco: the router stopped: $result"
    }
    set markers [patch_markers $drc_report]
    if {$markers} {
        error "eco: $markers router markers on patch nets remain around the restored clock nets"
    }
}
set moved [moved_clocks]
if {[llength $moved]} {
    error "eco: the router still moves [llength $moved] clock nets: [lmap net $moved {$net getName}]"
}

# Put back the held nets' own wires and check the whole layout
set held_count [dict size $holds]
foreach net [dict keys $holds] {
    release_net $net
}
drt::check_drc -output_file $reports/eco_check.rpt
set markers [lindex [route_markers $reports/eco_check.rpt] 0]
puts "eco: $held_count held nets put back, $markers markers on the whole layout"
if {$markers} {
    error "eco: $markers markers on the layout with the held nets put back"
}

# Keep the patch wires at the clock nets' rule spacing
# The router keeps a clock net's wider spacing only from wires that it routes as that clock net's. A patch net
# routed beside a held clock net sees the default spacing alone. scripts/eco_clock_spacing.py measures every
# changed net against the clock nets' rule, and the changed nets that it found too close in any round lose their
# wires and are routed again with every other net held, each clock net on shapes widened within 5 um of any fault
# found so far, up to six times.
proc clock_spacing_faults {def} {
    write_def $def
    set failed [catch {exec python3 $::env(ROOT)/scripts/eco_clock_spacing.py --all $::reports/eco_base.def $def} text]
    set faults {}
    foreach {line net clock layer distance rule x y} [regexp -all -inline -line \
            {^clock spacing: (\S+) to (\S+) on (\S+), (\d+) against (\d+), at \((-?\d+), (-?\d+)\)$} $text] {
        lappend faults [list $net $clock $layer $rule $x $y]
    }
    if {$failed != [expr {[llength $faults] > 0}]} {
        error "eco: the clock spacing check gave no reading: $text"
    }
    return $faults
}
set again {}
set windows {}
set reach [expr {5 * [$block getDbUnitsPerMicron]}]
foreach round {1 2 3 4 5 6 7} {
    set faults [clock_spacing_faults $reports/eco_spacing.def]
    puts "eco: [llength $faults] patch wires closer to a clock net than its rule, round $round"
    if {![llength $faults]} break
    if {$round == 7} {
        error "eco: [llength $faults] patch wires stay closer to a clock net than its rule"
    }

    # Windows and nets gather over the rounds, so that a net routed away from one fault does not come back to it
    foreach fault $faults {
        lassign $fault name clock layer_name rule x y
        lappend windows [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
        set net [$block findNet [lindex $fault 0]]
        if {$net eq "NULL" || ![dict exists $changed $net]} {
            error "eco: [lindex $fault 0] is too close to a clock net, and the edit did not change it"
        }
        if {$net ni $again} {
            lappend again $net
        }
    }
    foreach net [$block getNets] {
        if {$net in $again || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        hold_net $net $windows
    }
    puts "eco: routing [llength $again] patch nets again beside the clock nets held on their rule within 5 um"
    destroy_wires $again
    log_begin $reports/eco_router_spacing_$round.log
    set failed [catch {detailed_route {*}$eco_route_args} result]
    log_end
    foreach net [dict keys $holds] {
        release_net $net
    }
    if {$failed} {
        error "eco: the router stopped: $result"
    }
    drt::check_drc -output_file $reports/eco_spacing_check_$round.rpt
    set markers [lindex [route_markers $reports/eco_spacing_check_$round.rpt] 0]
    if {$markers} {
        error "eco: $markers markers after routing the patch nets away from the clock wires"
    }
}
set moved [moved_clocks]
if {[llength $moved]} {
    error "eco: the clock nets moved while the patch nets were kept at their spacing: [lmap net $moved {$net getName}]"
}

# Report the spares taken, by master and by module, and the pool left
set used_masters [dict create]
set used_modules [dict create]
set channel [open $reports/eco_spares.txt w]
foreach name $order {
    set spare [dict get $assigned $name]
    dict incr used_masters [[$spare getMaster] getName]
    regexp {^(spare_[0-9]+)_} [$spare getName] -> module
    dict incr used_modules $module
    puts $channel [list $name [$spare getName] [[$spare getMaster] getName]]
}
close $channel
dict for {master count} $used_masters {
    puts "eco: spares used, $count $master"
}
set module_counts {}
foreach module [lsort -dictionary [dict keys $used_modules]] {
    lappend module_counts "$module [dict get $used_modules $module]"
}
puts "eco: spares used in [dict size $used_modules] modules: [join $module_counts {, }]"
dict for {master insts} $free {
    puts "eco: spares left, [llength $insts] $master"
}
