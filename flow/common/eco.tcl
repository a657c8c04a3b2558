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
# The region that the change's spares must lie in, if its patch settings name one (in um)
set spare_region {}
if {[info exists ::env(ECO_REGION)] && [llength $::env(ECO_REGION)]} {
    if {[llength $::env(ECO_REGION)] != 4} {
        error "eco: region '$::env(ECO_REGION)' is not four figures"
    }
    set spare_region [lmap value $::env(ECO_REGION) {expr {round($value * [$block getDbUnitsPerMicron])}}]
}
set outside_region 0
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
    if {$is_free && [llength $spare_region]} {
        lassign [$inst getLocation] x y
        lassign $spare_region x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            set is_free 0
            incr outside_region
        }
    }
    if {$is_free} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
if {[llength $spare_region]} {
    puts "eco: $outside_region free spares outside the change's region [lmap value $spare_region {expr {$value / [$block getDbUnitsPerMicron]}}] um left out"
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

# Take a register's output from the buffer of its tree that reaches a point first
# A patch gate on the register's own net would lengthen that net for every load of a wide tree, such as a reset
# register's, and slow the released paths through it. A buffer's output, or an inverter pair's, carries the same
# value, so the gate takes the copy whose arrival, with 1.5 ps for each um from its driver to the point (the
# assignment's wire delay of a spare gate), is earliest. The copy nearest the point may be the last of a chain of
# buffers that runs the other way: the bus request's control bit reached the read path at 237 ps that way,
# against 66 ps at its register. Delay cells end the search.
set copy_arrivals [dict create]
proc copy_arrival {net} {
    global copy_arrivals
    if {![dict exists $copy_arrivals $net]} {
        # A net that no constrained path reaches, such as an asynchronous input's, ranks by distance alone
        set pin [timing_pin [$net getFirstOutput]]
        set arrival [sta::time_ui_sta [expr {max([get_property $pin arrival_max_rise], \
            [get_property $pin arrival_max_fall])}]]
        dict set copy_arrivals $net [expr {abs($arrival) < 1e-6 ? $arrival * 1e12 : 0.0}]
    }
    return [dict get $copy_arrivals $net]
}
proc nearest_copy {net x y} {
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
                set distance [expr {1.5 * (abs($driver_x - $x) + abs($driver_y - $y)) \
                    / [$::block getDbUnitsPerMicron] + [copy_arrival $copy]}]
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

# Tell whether a register's output reaches its loads through a wide tree of buffers
# Such an output is taken from the copy nearest each cell, so the register's own place pulls no cell.
proc wide_tree {net} {
    set copies 0
    set frontier [list $net]
    set visited [dict create $net 1]
    while {[llength $frontier] && $copies <= 8} {
        set next {}
        foreach copy $frontier {
            foreach iterm [$copy getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
                if {[string match spare_* [$inst getName]]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL" || [dict exists $visited $output]} continue
                dict set visited $output 1
                incr copies
                lappend next $output
            }
        }
        set frontier $next
    }
    return [expr {$copies > 8}]
}

# Give the net that a port's input buffer drives, a buffer or a hold buffer
# A patch gate on the port's own net would meet the port with no buffer between, which sign-off's electrical
# check fails and which slows the released paths from the port, so the patch reads the buffer's output.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: the base has no port $name"
    }
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1} {
        error "eco: port $name reaches [llength $buffers] input buffers, not one"
    }
    return [[[lindex $buffers 0] findITerm Y] getNet]
}

# Locate what a reference joins in the base
proc reference_point {reference} {
    switch [lindex $reference 0] {
        output {
            set register [base_iterm [lindex $reference 1]]
            if {[wide_tree [$register getNet]]} {
                return {}
            }
            return [[$register getInst] getLocation]
        }
        pin {
            return [[[base_iterm [lindex $reference 1]] getInst] getLocation]
        }
        port {
            return [[[[port_net [lindex $reference 1]] getFirstOutput] getInst] getLocation]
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
set ranked [lsort -command {apply {{a b} {expr {[assign_rank $b] - [assign_rank $a]}}}} [dict keys $fixed_points]]

# Grow the patch from the cells at the endpoints and cut points
# After them, the next cell is the one with the most neighbours already in the order, counting the base points
# that it joins, so that a register and the gates that serve it alone follow one another and take spares side by
# side, rather than each taking the free spare nearest the middle of the patch.
set cell_neighbours [dict create]
foreach name [dict keys $fixed_points] {
    set neighbours {}
    foreach {pin reference} [dict get $cell_pins $name] {
        if {[lindex $reference 0] ne "net"} continue
        foreach neighbour [dict get $net_cells [lindex $reference 1]] {
            if {$neighbour ne $name && $neighbour ni $neighbours} {
                lappend neighbours $neighbour
            }
        }
    }
    dict set cell_neighbours $name $neighbours
}
set order {}
foreach name $ranked {
    if {[assign_rank $name] >= 100} {
        lappend order $name
    }
}
set in_order [dict create]
foreach name $order {
    dict set in_order $name 1
}
set links [dict create]
foreach name $ranked {
    dict set links $name [llength [dict get $fixed_points $name]]
}
foreach name $order {
    foreach neighbour [dict get $cell_neighbours $name] {
        dict incr links $neighbour
    }
}
while {[llength $order] < [llength $ranked]} {
    set best ""
    foreach name $ranked {
        if {[dict exists $in_order $name]} continue
        if {$best eq "" || [dict get $links $name] > [dict get $links $best]} {
            set best $name
        }
    }
    lappend order $best
    dict set in_order $best 1
    foreach neighbour [dict get $cell_neighbours $best] {
        dict incr links $neighbour
    }
}

# Give the middle of what a cell joins, counting the neighbours' spares taken so far
proc cell_target {name} {
    set points [dict get $::fixed_points $name]
    foreach {pin reference} [dict get $::cell_pins $name] {
        if {[lindex $reference 0] ne "net" || ![dict exists $::net_cells [lindex $reference 1]]} continue
        foreach neighbour [dict get $::net_cells [lindex $reference 1]] {
            if {$neighbour ne $name && [dict exists $::assigned $neighbour]} {
                lappend points [[dict get $::assigned $neighbour] getLocation]
            }
        }
    }
    return [expr {[llength $points] ? [centroid $points] : $::patch_center}]
}

# Take the free spare of a master nearest a point, in a module that has room
# A module gives at most module_limit gates to the patch, because the router could not reach every pin where a
# patch took 13 to 17 of a module's 19 gates side by side, and 12 still left more nets than tracks at three modules
# of the strip's north edge. The flops are left out of the count, since they are
# the scarcer spares.
set module_limit 6
if {[info exists ::env(ECO_MODULE_GATES)] && $::env(ECO_MODULE_GATES) ne ""} {
    set module_limit $::env(ECO_MODULE_GATES)
}
puts "eco: at most $module_limit gates a module"
set module_use [dict create]
proc spare_module_name {spare} {
    regexp {^(spare_[0-9]+)_} [$spare getName] -> module
    return $module
}
# A spare within the reach of the plan's placement rule (60 um) plus the legalization margin of a module is
# preferred to any farther one, so that a cell never lands in a module across the slice rows while the strip
# has room near its target.
set spare_reach [expr {100 * [$block getDbUnitsPerMicron]}]
proc take_spare {master x y weight} {
    global free module_use module_limit patch_center spare_reach
    set gate [expr {![string match SDF* $master]}]
    set best ""
    set best_near ""
    foreach spare [dict get $free $master] {
        set module [spare_module_name $spare]
        if {$gate && [dict exists $module_use $module] && [dict get $module_use $module] >= $module_limit} continue
        lassign [$spare getLocation] spare_x spare_y
        set reach [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        set distance [expr {$reach + $weight \
            * (abs($spare_x - [lindex $patch_center 0]) + abs($spare_y - [lindex $patch_center 1]))}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
        if {$reach <= $spare_reach && ($best_near eq "" || $distance < $near_distance)} {
            set best_near $spare
            set near_distance $distance
        }
    }
    if {$best_near ne ""} {
        set best $best_near
    }
    if {$best ne ""} {
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
        if {$gate} {
            dict incr module_use [spare_module_name $best]
        }
    }
    return $best
}
proc give_back {spare} {
    set master [[$spare getMaster] getName]
    dict lappend ::free $master $spare
    if {![string match SDF* $master]} {
        dict incr ::module_use [spare_module_name $spare] -1
    }
}

# Assign each cell in turn
set assigned [dict create]
foreach name $order {
    lassign [cell_target $name] x y
    set master [spare_master [dict get $cell_masters $name]]
    if {![dict exists $free $master]} {
        error "eco: no free spare $master left for $name"
    }
    set spare [take_spare $master $x $y 1]
    if {$spare eq ""} {
        error "eco: no free spare $master left for $name in a module with room"
    }
    dict set assigned $name $spare
}

# Refine the assignment by annealing (scripts/eco_assign.py)
# The cells taken in turn leave the logic of one register spread over modules far apart wherever nearer modules
# filled first. The annealing moves cells between free spares of their master, and swaps them, to shorten the
# patch nets and its links to the base, most of all the nets longer than long_net, within the modules' gate
# limit.
set long_net [expr {60 * [$block getDbUnitsPerMicron]}]
set assign_in $folder/reports/eco_assign_in.txt
set assign_out $folder/reports/eco_assign_out.txt
set channel [open $assign_in w]
puts $channel "cap $module_limit"
puts $channel "long $long_net"
puts $channel "seed 1"
set spare_list [dict values $assigned]
dict for {master insts} $free {
    set spare_list [concat $spare_list $insts]
}
foreach spare $spare_list {
    lassign [$spare getLocation] x y
    set master [[$spare getMaster] getName]
    puts $channel [list spare [$spare getName] $master $x $y [spare_module_name $spare] \
        [expr {![string match SDF* $master]}]]
}
set cell_index [dict create]
foreach name $order {
    dict set cell_index $name [dict size $cell_index]
    set spare [dict get $assigned $name]
    puts $channel [list cell [dict get $cell_index $name] [[$spare getMaster] getName] [$spare getName]]
}
set net_points [dict create]
foreach endpoint $patch_endpoints {
    lassign $endpoint register pin reference
    if {[lindex $reference 0] eq "net"} {
        dict lappend net_points [lindex $reference 1] {*}[[[base_iterm $register/$pin] getInst] getLocation]
    }
}
set net_drivers [dict create]
foreach name $order {
    foreach {pin reference} [dict get $cell_pins $name] {
        if {[lindex $reference 0] eq "net" && $pin in {Y QN}} {
            dict set net_drivers [lindex $reference 1] $name
        }
    }
}
set net_order {}
dict for {net names} $net_cells {
    set driver [expr {[dict exists $net_drivers $net] ? [dict get $cell_index [dict get $net_drivers $net]] : -1}]
    set loads [lsearch -all -inline -not -exact [lsort -unique [lmap name $names {dict get $cell_index $name}]] $driver]
    set points [expr {[dict exists $net_points $net] ? [dict get $net_points $net] : {}}]
    if {[llength $loads] + [llength $points] / 2 + ($driver >= 0) > 1} {
        puts $channel "net $driver $loads ; $points"
        lappend net_order $net
    }
}

# Give a base signal's arrival at the patch, counted from its register's clock
# A register's output arrives as the copy of its tree that the cell takes does, which for a wide tree such as a
# reset's comes late (a macro's output at 100 ps). A cut net, which is the released logic's own next state,
# arrives as late as the base's slack at its register input allows, less 50 ps for the setup time and the clock
# uncertainty, and a port at once.
proc timing_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "eco: the timer has no pin $name"
    }
    return $pin
}
proc timing_ps {value} {
    return [expr {round([sta::time_ui_sta $value] * 1e12)}]
}
proc latest_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    return [timing_ps [expr {max($rise, $fall)}]]
}
proc base_arrival {reference x y} {
    global clock_period
    switch [lindex $reference 0] {
        output {
            set register [base_iterm [lindex $reference 1]]
            set clock [[$register getInst] findITerm CLK]
            if {$clock eq "NULL"} {
                return 100
            }
            set copy [nearest_copy [$register getNet] $x $y]
            set launch [latest_arrival [timing_pin $clock]]
            return [expr {max(0, [latest_arrival [timing_pin [$copy getFirstOutput]]] - $launch)}]
        }
        pin {
            set slack [timing_ps [get_property [timing_pin [base_iterm [lindex $reference 1]]] slack_max]]
            return [expr {min($clock_period, max(0, $clock_period - $slack - 50))}]
        }
    }
    return 0
}
set clock_period ""
foreach clock [all_clocks] {
    set value [get_property $clock period]
    if {$clock_period eq "" || $value < $clock_period} {
        set clock_period $value
    }
}
if {$clock_period eq ""} {
    error "eco: the design has no clock for the assignment's timing weights"
}
set clock_period [expr {round([sta::time_ui_sta $clock_period] * 1e12)}]
puts $channel "period $clock_period"
puts $channel "units [$block getDbUnitsPerMicron]"
foreach name $order {
    foreach {pin reference} [dict get $cell_pins $name] {
        set point [reference_point $reference]
        set place [[dict get $assigned $name] getLocation]
        if {![llength $point] && [lindex $reference 0] eq "output"} {
            set copy [nearest_copy [[base_iterm [lindex $reference 1]] getNet] {*}$place]
            set point [[[$copy getFirstOutput] getInst] getLocation]
        }
        if {[llength $point]} {
            set arrival [base_arrival $reference {*}$place]
            puts $channel "input [dict get $cell_index $name] $arrival ; $point"
        }
    }
}
close $channel
if {[catch {exec python3 $::env(ROOT)/scripts/eco_assign.py $assign_in $assign_out} text]} {
    error "eco: the assignment's annealing failed: $text"
}
puts "eco: $text"
set spare_by_name [dict create]
foreach spare $spare_list {
    dict set spare_by_name [$spare getName] $spare
}
set channel [open $assign_out]
set refined [dict create]
set net_slacks [dict create]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "slack"} {
        dict set net_slacks [lindex $net_order [lindex $line 1]] [lindex $line 2]
        continue
    }
    lassign $line index spare_name
    dict set refined $index [dict get $spare_by_name $spare_name]
}
close $channel
if {[dict size $refined] != [llength $order]} {
    error "eco: the annealing gave [dict size $refined] of [llength $order] cells"
}
set moved 0
foreach name $order {
    set spare [dict get $refined [dict get $cell_index $name]]
    if {$spare ne [dict get $assigned $name]} {
        incr moved
    }
    dict set assigned $name $spare
}
set free [dict create]
set module_use [dict create]
set taken [dict create]
foreach spare [dict values $assigned] {
    dict set taken $spare 1
}
foreach spare $spare_list {
    set master [[$spare getMaster] getName]
    if {[dict exists $taken $spare]} {
        if {![string match SDF* $master]} {
            dict incr module_use [spare_module_name $spare]
        }
    } else {
        dict lappend free $master $spare
    }
}
puts "eco: the annealing moved $moved cells"
foreach name $order {
    set spare [dict get $assigned $name]
    lassign [cell_target $name] x y
    lassign [$spare getLocation] spare_x spare_y
    puts [format "eco: %s (%s) on %s, %.1f um from its target" $name [dict get $cell_masters $name] [$spare getName] \
        [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double([$block getDbUnitsPerMicron])}]]
}

# Drive each patch net too long for its gate from a spare buffer
# A spare gate has the smallest drive, and a patch net may run across much of the strip. A net's load is
# estimated as 0.2 fF for each um of the spanning tree of its pins and 0.7 fF a pin (1.1 fF a scan enable); the
# extracted patch nets have 0.09 to 0.27 fF a um, 0.17 on average, and an x1 spare keeps within the 320 ps slew
# limit up to about 17 fF so estimated (load_budget). A net driven by a gate or flop beyond that takes a free
# buffer spare as its driver, and the gate drives that buffer and the loads nearer the gate than the buffer. The
# buffer is the one within the gate's own budget of it (buffer_run) that lengthens the way from the gate to the
# middle of the loads least, by at most buffer_reach, so that no buffer on the far side of the gate from its
# loads is taken while one on the way is free. A module holds one buffer, so the nets whose slack, as the
# assignment last estimated it, is under critical_slack go first, from the least slack up, and the others after
# them from the largest load down: the read's long nets need the buffers near them more than the count's and
# capture's nets, which have a whole cycle. Such a net short of time keeps its gate where the buffer is no
# faster by the estimate (a gate 40 + 12 C ps for a load C, a buffer 40 + 6.5 C ps), since a buffer beside the
# loads leaves the gate the long wire and adds its own delay; any other net takes the buffer for its slew. Where
# no buffer is in reach, a free XOR2 spare with one input on its tie net repeats the net under the same rule: it
# drives no faster than the gate, so the nets with time to spare take it, for their slew. A part of a net still
# beyond the budget after its buffer or repeater takes one in turn, after every net of the first pass. A net with
# neither in reach keeps its gate as driver. Neither is counted against the module's gate limit.
set load_budget 17.0
set critical_slack 100
set wire_load 0.2
set buffer_reach [expr {40 * [$block getDbUnitsPerMicron]}]
set buffer_run [expr {($load_budget - 0.7) / $wire_load * [$block getDbUnitsPerMicron]}]
proc pin_load {pin} {
    return [expr {$pin eq "SE" ? 1.1 : 0.7}]
}
# Estimate a net's load in fF from its driver's point and its loads' points, each a list x y load
proc tree_load {points} {
    global wire_load block
    set outside [lrange $points 1 end]
    set length 0
    set load 0.0
    foreach point $outside {
        set load [expr {$load + [lindex $point 2]}]
    }
    set distances [lmap point $outside {
        expr {abs([lindex $point 0] - [lindex $points 0 0]) + abs([lindex $point 1] - [lindex $points 0 1])}
    }]
    while {[llength $outside]} {
        set best 0
        for {set i 1} {$i < [llength $outside]} {incr i} {
            if {[lindex $distances $i] < [lindex $distances $best]} {
                set best $i
            }
        }
        set length [expr {$length + [lindex $distances $best]}]
        lassign [lindex $outside $best] x y
        set outside [lreplace $outside $best $best]
        set distances [lreplace $distances $best $best]
        for {set i 0} {$i < [llength $outside]} {incr i} {
            set distance [expr {abs([lindex $outside $i 0] - $x) + abs([lindex $outside $i 1] - $y)}]
            if {$distance < [lindex $distances $i]} {
                lset distances $i $distance
            }
        }
    }
    return [expr {$load + $wire_load * $length / double([$block getDbUnitsPerMicron])}]
}
# Estimate a gate's delay in ps driving a load, with half the slew that it gives the next cell, as the
# assignment's annealing does (scripts/eco_assign.py)
proc drive_delay {master load} {
    return [expr {[string match BUF* $master] ? 40.0 + 6.5 * $load : 40.0 + 12.0 * $load}]
}
# Choose the free buffer that lengthens the way from a gate to the middle of its loads least, the nearer to the
# gate of two that lengthen it alike, and give it with its estimated delay, the loads nearer the gate than the
# buffer left on the gate's net, or nothing
proc best_buffer {master gate_master x y points} {
    global free buffer_reach buffer_run wire_load block
    set to_x [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set to_y [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set direct [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set best ""
    foreach spare [dict get $free $master] {
        lassign [$spare getLocation] spare_x spare_y
        set run [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        set detour [expr {$run + abs($to_x - $spare_x) + abs($to_y - $spare_y) - $direct}]
        if {$detour > $buffer_reach || $run > $buffer_run} continue
        set near [list [list $x $y 0.0] [list $spare_x $spare_y 0.7]]
        set far [list [list $spare_x $spare_y 0.0]]
        foreach point $points {
            lassign $point load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $spare_x) + abs($load_y - $spare_y)} {
                lappend near $point
            } else {
                lappend far $point
            }
        }
        set delay [expr {[drive_delay $gate_master [tree_load $near]] + [drive_delay $master [tree_load $far]]}]
        if {$best eq "" || $detour < $best_detour || ($detour == $best_detour && $run < $best_run)} {
            set best $spare
            set best_detour $detour
            set best_run $run
            set best_delay $delay
        }
    }
    if {$best eq ""} {
        return {}
    }
    return [list $best $best_delay]
}
set buffer_master ""
set repeater_master ""
foreach master [dict keys $free] {
    if {[string match BUF* $master]} {
        set buffer_master $master
    }
    if {[string match XOR2* $master]} {
        set repeater_master $master
    }
}
set net_points [dict create]
set net_driver [dict create]
foreach name $order {
    set spare [dict get $assigned $name]
    foreach {pin reference} [dict get $cell_pins $name] {
        if {[lindex $reference 0] ne "net"} continue
        if {$pin in {Y QN}} {
            dict set net_driver [lindex $reference 1] [list $name $pin]
        } else {
            dict lappend net_points [lindex $reference 1] [list {*}[$spare getLocation] [pin_load $pin] cell $name $pin]
        }
    }
}
set index 0
foreach endpoint $patch_endpoints {
    lassign $endpoint register pin reference
    if {[lindex $reference 0] eq "net"} {
        dict lappend net_points [lindex $reference 1] \
            [list {*}[[[base_iterm $register/$pin] getInst] getLocation] [pin_load $pin] endpoint $index $pin]
    }
    incr index
}
proc move_load {point net} {
    global cell_pins patch_endpoints
    lassign $point x y load kind name pin
    if {$kind eq "cell"} {
        set pins [dict get $cell_pins $name]
        foreach i [lsearch -all -exact $pins $pin] {
            if {$i % 2 == 0} {
                lset pins [expr {$i + 1}] [list net $net]
            }
        }
        dict set cell_pins $name $pins
    } else {
        lset patch_endpoints $name 2 [list net $net]
    }
}
set estimates {}
dict for {net points} $net_points {
    if {![dict exists $net_driver $net]} continue
    lassign [dict get $net_driver $net] driver pin
    if {[string match BUF* [dict get $cell_masters $driver]]} continue
    set estimate [tree_load [list [list {*}[[dict get $assigned $driver] getLocation] 0.0] {*}$points]]
    if {$estimate > $load_budget} {
        set slack [expr {[dict exists $net_slacks $net] ? [dict get $net_slacks $net] : 1e9}]
        lappend estimates [list $net $estimate $slack]
    }
}
set estimates [lsort -real -decreasing -index 1 $estimates]
set critical [lsort -real -increasing -index 2 [lmap item $estimates {
    expr {[lindex $item 2] < $critical_slack ? $item : [continue]}
}]]
set buffered 0
set repeated 0
set queue [concat $critical [lmap item $estimates {expr {[lindex $item 2] < $critical_slack ? [continue] : $item}}]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net estimate slack
    lassign [dict get $net_driver $net] driver pin
    if {$buffer_master eq ""} {
        error "eco: net $net takes [format %.1f $estimate] fF, and the pool has no buffer"
    }
    lassign [[dict get $assigned $driver] getLocation] x y
    set points [dict get $net_points $net]
    set gate_master [dict get $cell_masters $driver]
    set master $buffer_master
    set choice [best_buffer $master $gate_master $x $y $points]
    if {![llength $choice] && $repeater_master ne ""} {
        set master $repeater_master
        set choice [best_buffer $master $gate_master $x $y $points]
    }
    if {![llength $choice]} {
        puts [format "eco: net %s, %.1f fF and %.0f ps of slack estimated, keeps its driver %s, with no free buffer near it" \
            $net $estimate $slack [[dict get $assigned $driver] getName]]
        continue
    }
    lassign $choice buffer delay
    set alone [drive_delay $gate_master $estimate]
    if {$slack < $critical_slack && $delay >= $alone} {
        puts [format "eco: net %s, %.1f fF estimated, keeps its driver %s, since the best free buffer (%.0f ps) is no faster than the gate (%.0f ps)" \
            $net $estimate [[dict get $assigned $driver] getName] $delay $alone]
        continue
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $buffer]
    set name eco_buffer_[incr buffered]
    set pins [dict get $cell_pins $driver]
    set input [expr {[dict exists $net_points ${net}_buffered] ? "${net}_repeated[incr repeated]" : "${net}_buffered"}]
    lset pins [expr {[lsearch -exact $pins $pin] + 1}] [list net $input]
    dict set cell_pins $driver $pins
    if {$master eq $buffer_master} {
        dict set cell_pins $name [list A [list net $input] Y [list net $net]]
    } else {
        dict set cell_pins $name [list A [list net $input] B low Y [list net $net]]
    }
    dict set cell_masters $name $master
    dict set assigned $name $buffer
    lappend order $name
    lassign [$buffer getLocation] buffer_x buffer_y
    # The loads nearer the gate than the buffer stay on the gate's net
    set near [list [list $buffer_x $buffer_y 0.7 cell $name A]]
    set far {}
    foreach point $points {
        lassign $point load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $buffer_x) + abs($load_y - $buffer_y)} {
            move_load $point $input
            lappend near $point
        } else {
            lappend far $point
        }
    }
    dict set net_points $input $near
    dict set net_driver $input [list $driver $pin]
    dict set net_points $net $far
    dict set net_driver $net [list $name Y]
    puts [format "eco: %s (%s) drives net %s, %.1f fF and %.0f ps of slack estimated, from %s, %.1f um from %s" \
        $name [expr {$master eq $buffer_master ? "buffer" : "repeater"}] $net $estimate $slack \
        [$buffer getName] \
        [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double([$block getDbUnitsPerMicron])}] \
        [[dict get $assigned $driver] getName]]

    # A part still beyond the budget takes a buffer of its own in turn
    foreach part [list $input $net] {
        lassign [dict get $net_driver $part] part_driver
        set part_load [tree_load [list [list {*}[[dict get $assigned $part_driver] getLocation] 0.0] \
            {*}[dict get $net_points $part]]]
        if {$part_load > $load_budget} {
            lappend queue [list $part $part_load $slack]
        }
    }
}
puts "eco: $buffered patch nets driven from spare buffers"

# Open the edit with every cell fixed, so that nothing moves and the fillers stay
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
}
if {[flow_hook eco_open] eq ""} {
    global_route -start_incremental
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
            set net [[base_iterm [lindex $reference 1]] getNet]
            if {$spare_iterm eq "NULL"} {
                return $net
            }
            return [nearest_copy $net {*}[[$spare_iterm getInst] getLocation]]
        }
        pin {
            return [[base_iterm [lindex $reference 1]] getNet]
        }
        port {
            set net [port_net [lindex $reference 1]]
            if {$spare_iterm eq "NULL"} {
                return $net
            }
            return [nearest_copy $net {*}[[$spare_iterm getInst] getLocation]]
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
# dont_touch. Its own wire is set aside and put back unchanged. Clock nets keep their wider spacing only as
# routed nets, so they stay routed.
# A clock net held with its rule is held on shapes widened by the rule's extra spacing on each layer, so that the
# router keeps a patch wire as far from it as the rule asks while it sees only the default spacing. Only shapes
# that meet one of the windows given are widened, since a widened shape near a cell's pin can shut the pin in.
proc rule_bloats {net} {
    set bloats [dict create]
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return $bloats
    }
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$extra > 0} {
            dict set bloats [$layer getName] $extra
        }
    }
    return $bloats
}
proc hold_net {net {windows {}}} {
    set bloats [expr {[llength $windows] ? [rule_bloats $net] : [dict create]}]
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
            set bloat 0
            if {[dict exists $bloats [$layer getName]]} {
                foreach window $windows {
                    lassign $window x0 y0 x1 y1
                    if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
                        set bloat [dict get $bloats [$layer getName]]
                        break
                    }
                }
            }
            odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $bloat}] [expr {[$shape yMin] - $bloat}] \
                [expr {[$shape xMax] + $bloat}] [expr {[$shape yMax] + $bloat}] NONE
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


# Nets to route again after cells moved, all changed nets if none
set reroute {}
proc route_edit {} {
    set result [flow_hook eco_global_route]
    if {$result eq ""} {
        destroy_wires [expr {[llength $::reroute] ? $::reroute : [dict keys $::changed]}]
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
    set ::reroute {}
    detailed_route {*}$::eco_route_args
    return "by the detailed router"
}

# Move a patch cell off a spare whose pin the router cannot reach
# A free spare's output has no net in the base, so routed neighbours may cover the pin. The cell takes the free
# spare of its master nearest the middle of what it joins, and the blocked spare's inputs go back to their tie
# net.
proc move_off_spare {name} {
    global assigned changed
    set old [dict get $assigned $name]
    if {[dict exists $::fixed_points $name]} {
        lassign [cell_target $name] x y
    } else {
        lassign [$old getLocation] x y
    }
    set new [take_spare [[$old getMaster] getName] $x $y 0]
    if {$new eq ""} {
        error "eco: no free spare left to replace [$old getName]"
    }
    set low [$::block findNet [spare_module_name $old]_low]
    set new_low [$::block findNet [spare_module_name $new]_low]
    foreach object [list $old $new $low $new_low] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::held $object
        }
    }

    # Both tie nets change their pins, so neither may stay held with its old wires on the spares' pins
    foreach tie [list $low $new_low] {
        if {[dict exists $::holds $tie]} {
            release_net $tie
        }
        destroy_wires [list $tie]
        dict set changed $tie 1
        lappend ::reroute $tie
    }
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$net getName] eq [$low getName]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} continue
        set pin [[$iterm getMTerm] getName]
        set target [$new findITerm $pin]
        dict set changed $net 1
        lappend ::reroute $net
        $iterm disconnect
        if {[$iterm isInputSignal]} {
            $iterm connect $low
        }
        if {[$target getNet] ne "NULL"} {
            $target disconnect
        }
        $target connect $net
    }
    dict set assigned $name $new
    dict set ::spare_names [$new getName] $name
    puts "eco: $name moved from [$old getName] to [$new getName], whose pin the router could not reach"
}

# Route again where the router found a pin without access point
# On a routed ASAP7 block the router can stop on such a pin (DRT-1231) of a net that the edit did not touch. The
# wires of that net are taken off as well, and the router runs again, up to eight times. A patch spare's pin
# without any access point (DRT-0073) moves the cell to another spare, and the edit is routed again from the
# global route.
# Note each clock net's wire before the edit's routes
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lappend shapes [list via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}
set clock_shapes [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed $net]} {
        continue
    }
    dict set clock_shapes $net [wire_shapes [$net getWire]]
}

# Route the edit, moving patch cells off spares whose pins the router cannot reach
# A router stop on a base pin without access point (DRT-1231) takes that net's wires off too, and one on a patch
# spare's pin (DRT-0073) moves the cell, up to eight times in all.
proc route_with_access {global_again} {
    global reports eco_route_args assigned changed holds block spare_names
    set round 0
    while {1} {
        set route_log $reports/eco_router_[incr ::route_calls].log
        log_begin $route_log
        if {$global_again} {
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
        set text [read $channel]
        close $channel
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text]
        set blocked [regexp -all -inline {DRT-0073\] No access point for (\S+)/\S+ } $text]
        if {(![llength $pins] && ![llength $blocked]) || [incr round] > 8} {
            error "eco: the router stopped: $result"
        }
        set global_again [llength $blocked]
        if {$global_again} {

            # Move every patch cell with a pin that the router left without an access point
            # The router stops on the first such pin and warns of the others (DRT-0074).
            set shut {}
            foreach {line inst_name} [regexp -all -inline {DRT-007[34]\] No access point for (\S+)/\S+ } $text] {
                if {![dict exists $spare_names $inst_name]} {
                    error "eco: the router found no access point on $inst_name, which is no patch spare"
                }
                set name [dict get $spare_names $inst_name]
                if {$name ni $shut} {
                    lappend shut $name
                }
            }
            puts "eco: [llength $shut] patch cells have a pin without access point"
            if {[flow_hook eco_open] eq ""} {
                global_route -start_incremental
            }
            foreach name $shut {
                move_off_spare $name
            }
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
    return $result
}
set route_calls 0
set spare_names [dict create]
dict for {name spare} $assigned {
    dict set spare_names [$spare getName] $name
}
source $::env(ROOT)/flow/common/eco_route.tcl

# Rewire patch cells on the routed edit
# Each rewire line of the patch settings (ECO_REWIRES, one list a line: cell, spare, then pins and nets) takes a
# patch cell off its spare and puts its function on a free spare, of its own master or another, whose inputs
# join the named nets of the routed edit and whose output drives the cell's output net. The old spare's inputs
# go back to their tie net. Only the nets whose pins change are routed again, with every other net held, so the
# rest of the routed edit stays as it is. Sign-off proves the rewired layout against the RTL.
# The split and move lines of the patch settings (ECO_SPLITS, one list a line, in their order) then repair slew
# and load: a split puts a free spare, whose named inputs join nets of the routed edit and whose other inputs stay
# on its tie net, on a new net and moves the loads named after the colon onto it; a move puts those loads on an
# existing net of the same value. A later line may read a net that an earlier one made.
set rewires [expr {[info exists ::env(ECO_REWIRES)] ? $::env(ECO_REWIRES) : {}}]
set splits [expr {[info exists ::env(ECO_SPLITS)] ? $::env(ECO_SPLITS) : {}}]
if {[llength $rewires] || [llength $splits]} {
    if {[flow_hook eco_open] eq ""} {
        global_route -start_incremental
    }
    set routed_changed $changed
    set changed [dict create]
    set reroute {}
    foreach rewire $rewires {
        set connects [lassign $rewire name new_name]
        if {![dict exists $assigned $name] || [llength $connects] % 2} {
            error "eco: rewire '$rewire' names no patch cell, or no pairs of pins and nets"
        }
        set old [dict get $assigned $name]
        set new [$block findInst $new_name]
        if {$new eq "NULL" || ![string match spare_* $new_name] || $new in [dict values $assigned]} {
            error "eco: rewire of $name to $new_name, which is no spare or holds a patch cell"
        }
        foreach iterm [$new getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                error "eco: rewire of $name to $new_name, whose output drives [[$iterm getNet] getName]"
            }
        }
        set master [[$new getMaster] getName]
        if {[dict exists $free $master] && $new in [dict get $free $master]} {
            dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $new]
            if {![string match SDF* $master]} {
                dict incr module_use [spare_module_name $new]
            }
        }

        # The output net and the named input nets, found before any pin moves
        set output ""
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        set inputs {}
        foreach {pin net_name} $connects {
            set net [$block findNet $net_name]
            set iterm [$new findITerm $pin]
            if {$net eq "NULL" || $iterm eq "NULL" || ![$iterm isInputSignal]} {
                error "eco: rewire of $name: $new_name has no input $pin, or the layout no net $net_name"
            }
            lappend inputs $iterm $net
        }
        if {$output eq "" || $output eq "NULL"} {
            error "eco: rewire of $name: [$old getName] drives no net"
        }

        # Take the old spare's inputs back to its tie net and its output off, then wire the new spare
        set low [$block findNet [spare_module_name $old]_low]
        set new_low [$block findNet [spare_module_name $new]_low]
        foreach object [list $old $new $low $new_low $output] {
            if {[$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend held $object
            }
        }
        foreach tie [list $low $new_low] {
            if {[dict exists $holds $tie]} {
                release_net $tie
            }
            dict set changed $tie 1
        }
        foreach iterm [$old getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq $low} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} continue
            dict set changed $net 1
            $iterm disconnect
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        foreach {iterm net} $inputs {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            dict set changed $net 1
        }
        foreach iterm [$new getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $output
            }
        }
        dict set assigned $name $new
        dict set spare_names [$new getName] $name
        dict set cell_masters $name $master
        puts "eco: $name rewired from [$old getName] to [$new getName] ($master), [join $connects { }]"
    }

    # Split loads off their nets onto free spares, or move them to a net of the same value
    foreach line $splits {
        set colon [lsearch -exact $line :]
        set head [lrange $line 0 [expr {$colon - 1}]]
        set loads [lrange $line [expr {$colon + 1}] end]
        set kind [lindex $head 0]
        if {$colon < 0 || ![llength $loads] || ($kind eq "move" && [llength $head] != 2)
                || ($kind eq "split" && ([llength $head] < 5 || [llength $head] % 2 == 0))} {
            error "eco: '$line' is no split or move line"
        }
        set target_name [lindex $head 1]
        set target [$block findNet $target_name]
        if {$kind eq "move"} {
            if {$target eq "NULL"} {
                error "eco: move to $target_name, which the layout lacks"
            }
        } else {
            set connects [lassign $head kind target_name spare_name]
            if {$target ne "NULL"} {
                error "eco: split to $target_name, which the layout already has"
            }
            set spare [$block findInst $spare_name]
            if {$spare eq "NULL" || ![string match spare_* $spare_name] || $spare in [dict values $assigned]} {
                error "eco: split to $target_name on $spare_name, which is no spare or holds a patch cell"
            }
            set low [$block findNet [spare_module_name $spare]_low]
            set output NULL
            foreach iterm [$spare getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} continue
                if {[$iterm isOutputSignal]} {
                    if {[$iterm getNet] ne "NULL"} {
                        error "eco: split to $target_name on $spare_name, whose output drives [[$iterm getNet] getName]"
                    }
                    set output $iterm
                } elseif {[$iterm getNet] ne $low} {
                    error "eco: split to $target_name on $spare_name, whose input [[$iterm getMTerm] getName] is off its tie net"
                }
            }
            set inputs {}
            foreach {pin net_name} $connects {
                set net [$block findNet $net_name]
                set iterm [$spare findITerm $pin]
                if {$net eq "NULL" || $iterm eq "NULL" || ![$iterm isInputSignal]} {
                    error "eco: split to $target_name: $spare_name has no input $pin, or the layout no net $net_name"
                }
                lappend inputs $iterm $net
            }
            set master [[$spare getMaster] getName]
            if {[dict exists $free $master] && $spare in [dict get $free $master]} {
                dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
            }
            foreach object [list $spare $low] {
                if {[$object isDoNotTouch]} {
                    $object setDoNotTouch 0
                    lappend held $object
                }
            }
            if {[dict exists $holds $low]} {
                release_net $low
            }
            dict set changed $low 1
            set target [odb::dbNet_create $block $target_name]
            foreach {iterm net} $inputs {
                if {[$net isDoNotTouch]} {
                    $net setDoNotTouch 0
                    lappend held $net
                }
                $iterm disconnect
                $iterm connect $net
                dict set changed $net 1
            }
            $output connect $target
            set name "split $target_name"
            dict set assigned $name $spare
            dict set spare_names $spare_name $name
            dict set cell_masters $name $master
            lappend order $name
        }

        # Move each load from its net to the target
        foreach load $loads {
            set slash [string last / $load]
            set inst [$block findInst [string range $load 0 [expr {$slash - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $load [expr {$slash + 1}] end]]}]
            if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                error "eco: $kind to $target_name: $load is no connected input pin"
            }
            set net [$iterm getNet]
            if {$net eq $target} {
                error "eco: $kind to $target_name: $load is on that net already"
            }
            foreach object [list $inst $net] {
                if {[$object isDoNotTouch]} {
                    $object setDoNotTouch 0
                    lappend held $object
                }
            }
            if {[dict exists $holds $net]} {
                release_net $net
            }
            $iterm disconnect
            $iterm connect $target
            dict set changed $net 1
        }
        dict set changed $target 1
        puts "eco: [join $head { }], loads [join $loads { }]"
    }

    # Every changed net keeps one driver, and its loads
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
            error "eco: net [$net getName] has $drivers drivers and $loads loads after the rewires and splits"
        }
    }
    destroy_wires [dict keys $changed]
    puts "eco: [llength $rewires] patch cells rewired and [llength $splits] splits or moves on the routed edit, [dict size $changed] nets to route again"
    source $::env(ROOT)/flow/common/eco_route.tcl
    set changed [dict merge $routed_changed $changed]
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
