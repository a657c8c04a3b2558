# Metal-only ECO on spare cells

if {[info exists ::env(PNR_EDIT_HOOKS)]} {
    source $::env(PNR_EDIT_HOOKS)
}
set block [ord::get_db_block]
set reports $folder/reports
report_stage eco_base $reports

# Record every instance and wire as the base holds them
proc instance_table {block} {
    set table [dict create]
    foreach inst [$block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $table
}
set base_instances [instance_table $block]
write_def $reports/eco_base.def

# Read the patch
set patch_cells {}
set patch_endpoints {}
set patch_clock ""
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        cell {
            lappend patch_cells [lrange $line 1 end]
        }
        endpoint {
            lappend patch_endpoints [lrange $line 1 end]
        }
        clock {
            set patch_clock [lindex $line 1]
        }
        default {
            error "eco: unknown line '$line' in $::env(ECO_PATCH)"
        }
    }
}
close $channel
puts "eco: [llength $patch_cells] patch cells, [llength $patch_endpoints] endpoints"

# Find the base's registers and macros by name
# Synthesis names a register by its source name and a suffix for its kind, which may change with the RTL.
proc register_name {name} {
    regsub {\$.*$} [string map {\\ {}} $name] {} name
    return $name
}
set boundary [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
        dict set boundary [register_name [$inst getName]] $inst
    }
}
proc base_iterm {reference} {
    set slash [string last / $reference]
    set name [register_name [string range $reference 0 [expr {$slash - 1}]]]
    set pin [string range $reference [expr {$slash + 1}] end]
    if {![dict exists $::boundary $name]} {
        error "eco: the base has no register or macro $name"
    }
    set iterm [[dict get $::boundary $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    return $iterm
}

# List the free spares by master
# A spare is free while every input but the clock sits on a spare tie net and no output is connected.
set tie_nets [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set tie_nets [[$iterm getNet] getName] 1
            }
        }
    }
}

# Follow a clock net back through buffers and inverters to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Keep the free spares, and of the flops only those on the new registers' clock
set free [dict create]
set spare_count 0
set other_clock 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} continue
    incr spare_count
    set is_free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set is_free 0
        }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" \
                && ($net eq "NULL" || ![dict exists $tie_nets [$net getName]])} {
            set is_free 0
        }
    }
    set clock [$inst findITerm CLK]
    if {$is_free && $patch_clock ne "" && $clock ne "NULL" && [clock_port [$clock getNet]] ne $patch_clock} {
        set is_free 0
        incr other_clock
    }
    if {$is_free} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
puts "eco: $spare_count spares in [dict size $tie_nets] modules, $other_clock flops on another clock, free by master:"
dict for {master insts} $free {
    puts "eco:   [llength $insts] $master"
}

# Place each patch flop on the scan flop of the same drive and threshold, as the scan swap does
proc spare_master {master} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive threshold]} {
        return SDFHx${drive}_ASAP7_75t_$threshold
    }
    return $master
}

# Locate what a reference joins in the base
proc reference_point {reference} {
    switch [lindex $reference 0] {
        output - pin {
            return [[[base_iterm [lindex $reference 1]] getInst] getLocation]
        }
        port {
            set bterm [$::block findBTerm [lindex $reference 1]]
            lassign [$bterm getFirstPinLocation] found x y
            return [list $x $y]
        }
    }
    return {}
}
proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Gather the base points that each patch cell joins, and the cells on each patch net
set fixed_points [dict create]
set net_cells [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    dict set fixed_points $name {}
    foreach {pin reference} $pins {
        set point [reference_point $reference]
        if {[llength $point]} {
            dict lappend fixed_points $name $point
        }
        if {[lindex $reference 0] eq "net"} {
            dict lappend net_cells [lindex $reference 1] $name
        }
    }
}
foreach endpoint $patch_endpoints {
    lassign $endpoint register pin reference
    set point [[[base_iterm $register/$pin] getInst] getLocation]
    if {![dict exists $net_cells [lindex $reference 1]]} continue
    foreach name [dict get $net_cells [lindex $reference 1]] {
        dict lappend fixed_points $name $point
    }
}
set all_points {}
dict for {name points} $fixed_points {
    set all_points [concat $all_points $points]
}
if {![llength $all_points]} {
    error "eco: the patch joins nothing in the base"
}
set patch_center [centroid $all_points]

# Assign each patch cell to the nearest free spare of its master
# Cells that drive an endpoint or read a cut net go first, because the released logic behind the endpoint passes
# through them, then the other cells that join the base, each aimed at the middle of what it joins. The rest aim
# at the middle of the spares already taken by their neighbours on patch nets. A spare's distance from the middle
# of the whole patch counts as well, so that the patch stays in few modules and its own nets stay short.
set endpoint_nets [lmap endpoint $patch_endpoints {lindex $endpoint 2 1}]
proc assign_rank {name} {
    set rank [llength [dict get $::fixed_points $name]]
    foreach {pin reference} [dict get $::cell_pins $name] {
        if {([lindex $reference 0] eq "net" && [lindex $reference 1] in $::endpoint_nets) \
                || [lindex $reference 0] eq "pin"} {
            incr rank 100
        }
    }
    return $rank
}
set cell_masters [dict create]
set cell_pins [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    dict set cell_masters $name $master
    dict set cell_pins $name $pins
}
set order [lsort -command {apply {{a b} {expr {[assign_rank $b] - [assign_rank $a]}}}} [dict keys $fixed_points]]
set assigned [dict create]
foreach name $order {
    set points [dict get $fixed_points $name]
    foreach {pin reference} [dict get $cell_pins $name] {
        if {[lindex $reference 0] ne "net"} continue
        foreach neighbour [dict get $net_cells [lindex $reference 1]] {
            if {[dict exists $assigned $neighbour]} {
                lappend points [[dict get $assigned $neighbour] getLocation]
            }
        }
    }
    lassign [expr {[llength $points] ? [centroid $points] : $patch_center}] x y
    set master [spare_master [dict get $cell_masters $name]]
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
        error "eco: no free spare $master left for $name"
    }
    set best ""
    foreach spare [dict get $free $master] {
        lassign [$spare getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y) \
            + abs($spare_x - [lindex $patch_center 0]) + abs($spare_y - [lindex $patch_center 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set assigned $name $best
    lassign [$best getLocation] spare_x spare_y
    puts [format "eco: %s (%s) on %s, %.1f um from its target" $name [dict get $cell_masters $name] [$best getName] \
        [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double([$block getDbUnitsPerMicron])}]]
}

# Open the edit with every cell fixed, so that nothing moves and the fillers stay
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
}
if {[flow_hook eco_open] eq ""} {
    global_route -start_incremental
}

# Take a register's output from the nearest buffer of its tree
# A patch gate on the register's own net would lengthen that net for every load of a wide tree, such as a reset
# register's, and slow the released paths through it. A buffer's output, or an inverter pair's, carries the same
# value, so the gate takes the copy whose driver lies nearest to it. Delay cells end the search.
proc nearest_copy {net spare_iterm} {
    if {$spare_iterm eq "NULL"} {
        return $net
    }
    lassign [[$spare_iterm getInst] getLocation] x y
    set best $net
    set best_distance ""
    set frontier [list [list $net 0]]
    set visited [dict create $net 1]
    set seen 0
    while {[llength $frontier] && $seen < 400} {
        set next {}
        foreach entry $frontier {
            lassign $entry copy inverted
            incr seen
            if {!$inverted} {
                lassign [[[$copy getFirstOutput] getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $copy
                    set best_distance $distance
                }
            }
            foreach iterm [$copy getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} continue
                if {[string match spare_* [$inst getName]]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL" || [llength [$output getBTerms]] || [dict exists $visited $output]} continue
                dict set visited $output 1
                lappend next [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
            }
        }
        set frontier $next
    }
    return $best
}

# Find the base nets of the references before any pin moves
set changed [dict create]
set patch_nets [dict create]
proc reference_net {reference spare_iterm} {
    switch [lindex $reference 0] {
        net {
            set name eco_[string trim [regsub -all {[^A-Za-z0-9]+} [lindex $reference 1] _] _]
            if {![dict exists $::patch_nets $name]} {
                set net [odb::dbNet_create $::block $name]
                if {$net eq "NULL"} {
                    error "eco: net $name exists in the base"
                }
                dict set ::patch_nets $name $net
            }
            return [dict get $::patch_nets $name]
        }
        output {
            return [nearest_copy [[base_iterm [lindex $reference 1]] getNet] $spare_iterm]
        }
        pin {
            return [[base_iterm [lindex $reference 1]] getNet]
        }
        port {
            return [[$::block findBTerm [lindex $reference 1]] getNet]
        }
        low {
            return [$spare_iterm getNet]
        }
    }
    error "eco: unknown reference '$reference'"
}
set connections {}
foreach name $order {
    set spare [dict get $assigned $name]
    foreach {pin reference} [dict get $cell_pins $name] {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$spare getName] has no pin $pin"
        }
        lappend connections $iterm [reference_net $reference $iterm]
    }
}
foreach endpoint $patch_endpoints {
    lassign $endpoint register pin reference
    lappend connections [base_iterm $register/$pin] [reference_net $reference NULL]
}

# Rewire the spares and the endpoints
# The base holds its spares and their tie nets untouchable, so that repair leaves them alone. The hold is lifted
# for the edit and put back once it is routed.
set held {}
foreach {iterm net} $connections {
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch] && $object ni $held} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
}
foreach {iterm net} $connections {
    set old [$iterm getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
        dict set changed $old 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed $net 1
}
foreach net [dict keys $changed] {
    set drivers [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
    set loads [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
        error "eco: net [$net getName] has $drivers drivers and $loads loads after the edit"
    }
}
puts "eco: [dict size $changed] nets changed their pins, [dict size $patch_nets] of them new"

# Route the nets whose pins changed
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Hold every other routed net as special wiring
# Make each net whose pins did not change special for the detailed route, with its shapes copied as special
# wiring, because the router moves routed neighbours and re-leads long wires whatever their wire type or
# dont_touch. Its own wire is set aside and put back unchanged. Clock trunks keep their non-default spacing only
# as routed nets, so they stay routed.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    dict set ::holds $net [list $wire $swire]
}
proc release_net {net} {
    lassign [dict get $::holds $net] wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    dict unset ::holds $net
}
set holds [dict create]

proc route_edit {} {
    set result [flow_hook eco_global_route]
    if {$result eq ""} {
        destroy_wires [dict keys $::changed]
        global_route -end_incremental
        set result "incremental"
    }
    puts "eco: global route $result"
    foreach net [$::block getNets] {
        if {[dict exists $::changed $net] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getNonDefaultRule] eq "NULL"} {
            hold_net $net
        }
    }
    puts "eco: [dict size $::holds] routed nets held as special wiring"
    detailed_route {*}$::eco_route_args
    return "by the detailed router"
}

# Route again where the router found a pin without access point
# On a routed ASAP7 block the router can stop on such a pin (DRT-1231) of a net that the edit did not touch. The
# wires of that net are taken off as well, and the router runs again, up to three times.
set round 0
while {1} {
    set route_log $reports/eco_router_$round.log
    log_begin $route_log
    if {$round == 0} {
        set failed [catch {route_edit} result]
    } else {
        set failed [catch {detailed_route {*}$eco_route_args} result]
        if {!$failed} {
            set result "by the detailed router, round [expr {$round + 1}]"
        }
    }
    log_end
    if {!$failed} break
    set channel [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read $channel]]
    close $channel
    if {![llength $pins] || [incr round] > 3} {
        error "eco: the router stopped: $result"
    }
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
            error "eco: the router stopped on $pin, which has no net"
        }
        puts "eco: no access point at $pin, rerouting [$net getName] too"
        if {[dict exists $holds $net]} {
            release_net $net
        }
        destroy_wires [list $net]
        dict set changed $net 1
    }
}
puts "eco: routed $result"

# Go on from the wires left while markers remain
proc route_markers {report} {
    if {![file exists $report]} {
        error "eco: the router wrote no report $report"
    }
    set channel [open $report]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}
set drc_report [lindex $eco_route_args [expr {[lsearch -exact $eco_route_args -output_drc] + 1}]]
foreach round {1 2 3} {
    set markers [route_markers $drc_report]
    if {$markers == 0} break
    puts "eco: $markers markers, routing again"
    detailed_route {*}$eco_route_args
}
set markers [route_markers $drc_report]
if {$markers} {
    error "eco: $markers router markers remain"
}

# Put back the held nets' own wires and check the whole layout
set held_count [dict size $holds]
foreach net [dict keys $holds] {
    release_net $net
}
drt::check_drc -output_file $reports/eco_check.rpt
set markers [route_markers $reports/eco_check.rpt]
puts "eco: $held_count held nets put back, $markers markers on the whole layout"
if {$markers} {
    error "eco: $markers markers on the layout with the held nets put back"
}

# Extract the routed edit for its timing report
flow_hook eco_extract

# Put back each cell's placement status and the hold on the spares
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach object $held {
    $object setDoNotTouch 1
}

# Fail on any instance that was added, removed, moved or changed
set eco_instances [instance_table $block]
set faults 0
dict for {name entry} $base_instances {
    if {![dict exists $eco_instances $name]} {
        puts "eco: $name was removed"
        incr faults
    } elseif {[dict get $eco_instances $name] ne $entry} {
        puts "eco: $name changed from $entry to [dict get $eco_instances $name]"
        incr faults
    }
}
dict for {name entry} $eco_instances {
    if {![dict exists $base_instances $name]} {
        puts "eco: $name was added"
        incr faults
    }
}
if {$faults} {
    error "eco: $faults instances differ from the base"
}
puts "eco: all [dict size $eco_instances] instances as in the base"

# Save the ECO layout and netlist
report_stage eco_route $reports
write_db $folder/eco.odb
write_def $folder/eco.def
write_verilog $folder/eco.v

# Count the nets whose wiring changed, from the NETS sections of both DEFs
# Every segment and via is compared, since a net that the router moves by a track can keep its length and box.
proc def_nets {path} {
    set nets [dict create]
    set channel [open $path]
    set inside 0
    set name ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        set line [string trim $line]
        if {[string match "- *" $line]} {
            set name [lindex [split $line] 1]
            set record $line
        } else {
            append record " " $line
        }
        if {$name ne "" && [string index $line end] eq ";"} {
            dict set nets $name $record
            set name ""
        }
    }
    close $channel
    return $nets
}
proc def_pins {record} {
    set plus [string first " + " $record]
    set head [expr {$plus < 0 ? $record : [string range $record 0 $plus]}]
    return [lsort [regexp -all -inline {\( [^)]* \)} $head]]
}
set base_nets [def_nets $reports/eco_base.def]
set eco_nets [def_nets $folder/eco.def]
set rerouted 0
set others {}
dict for {name record} $eco_nets {
    set before [expr {[dict exists $base_nets $name] ? [dict get $base_nets $name] : ""}]
    if {$before eq $record} continue
    incr rerouted
    if {$before ne "" && [def_pins $before] eq [def_pins $record]} {
        lappend others $name
    }
}
dict for {name record} $base_nets {
    if {![dict exists $eco_nets $name]} {
        incr rerouted
    }
}
puts "eco: $rerouted nets rerouted, [llength $others] of them with unchanged pins [lrange $others 0 9]"
puts "eco: done"
