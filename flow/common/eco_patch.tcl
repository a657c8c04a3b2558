# ECO patch from a cone on spare cells

source $::env(ROOT)/flow/common/setup.tcl
read_verilog $::env(ECO_CONE)
link_design eco_cone
set block [ord::get_db_block]

# Read what each port of the cone joins in the base
set inputs [dict create]
set outputs [dict create]
set clocks [dict create]
set channel [open $::env(ECO_CONE_PORTS)]
while {[gets $channel line] >= 0} {
    lassign $line direction name reference
    dict set ${direction}s $name $reference
}
close $channel

# Give the patch's reference for a net of the cone
proc net_reference {net} {
    global inputs
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            if {[$bterm getName] eq "clock"} {
                return clock
            }
            return [dict get $inputs [$bterm getName]]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco_patch: net [$net getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIELO* $master]} {
        return [list low]
    }
    if {[string match TIEHI* $master]} {
        return [list high]
    }
    return [list net [$net getName]]
}

# Find the spare inverter that gives a constant 1
# A constant 1 is an inverter of the pool with its input left on its module's tie-low net, one for each pin that
# takes it, because a new tie cell would change the placement and one shared net would run across the patch.
set inverter ""
set channel [open [expr {[info exists ::env(ECO_SPARE_CELLS)] ? $::env(ECO_SPARE_CELLS) : "spare_cells.txt"}]]
foreach master [split [read $channel]] {
    if {$inverter eq "" && [string match INV* $master]} {
        set inverter $master
    }
}
close $channel
set high_count 0
set high_lines {}
proc high_cell {} {
    global high_lines inverter high_count
    if {$inverter eq ""} {
        error "eco_patch: the cone needs a constant 1, and the spares hold no inverter"
    }
    set name tie_high_$high_count
    incr high_count
    lappend high_lines [list cell $name $inverter [list A [list low] Y [list net $name]]]
    return [list net $name]
}

# List every cell with the references of its pins
set lines {}
set cell_lines {}
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    dict incr counts $master
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set reference [net_reference $net]
        if {$reference eq "clock"} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                error "eco_patch: the clock reaches [$inst getName] at a pin other than CLK"
            }
            continue
        }
        if {[$iterm isOutputSignal]} {
            set reference [list net [$net getName]]
        }
        lappend pins [[$iterm getMTerm] getName] $reference
    }
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    lappend cell_lines [list cell $name $master $pins]
}

# Give each pin that takes a constant 1 its own inverter
foreach line $cell_lines {
    lassign $line kind name master pins
    set joined {}
    foreach {pin reference} $pins {
        if {$reference eq "high"} {
            set reference [high_cell]
        }
        lappend joined $pin $reference
    }
    lappend lines [list cell $name $master $joined]
}

# Join each endpoint to the net that drives its port
dict for {name endpoint} $outputs {
    set net [[$block findBTerm $name] getNet]
    set reference [net_reference $net]
    if {$reference eq "high"} {
        set reference [high_cell]
    }
    if {[lindex $reference 0] ne "net"} {
        error "eco_patch: endpoint [join $endpoint /] takes $reference with no cell between, which a wire serves better"
    }
    lappend lines [concat endpoint $endpoint [list $reference]]
}

# Name the clock port of the new registers
dict for {name port} $clocks {
    lappend lines [list clock $port]
}

# Write the patch, one cell or endpoint a line
# The inverters come last, so that each is placed beside the cell that takes its output.
set lines [concat $lines $high_lines]
set cell_count [llength [lsearch -all -index 0 $lines cell]]
if {$cell_count > $::env(ECO_PATCH_LIMIT)} {
    error "eco_patch: $cell_count cells, more than the limit of $::env(ECO_PATCH_LIMIT)"
}
set channel [open $::env(ECO_PATCH) w]
puts $channel [join $lines \n]
close $channel
if {$high_count} {
    dict incr counts $inverter $high_count
}
dict for {master count} $counts {
    puts "eco_patch: $count $master"
}
if {$high_count} {
    puts "eco_patch: $high_count constant 1 pins, each on a spare $inverter with its input tied low"
}
puts "eco_patch: $cell_count cells, [dict size $outputs] endpoints"
