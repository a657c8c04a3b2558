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
    if {[string match TIE* $master]} {
        error "eco_patch: net [$net getName] needs a constant 1, which no spare gives"
    }
    return [list net [$net getName]]
}

# List every cell with the references of its pins
set lines {}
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
    lappend lines [list cell $name $master $pins]
}

# Join each endpoint to the net that drives its port
dict for {name endpoint} $outputs {
    set net [[$block findBTerm $name] getNet]
    set reference [net_reference $net]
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
set cell_count [llength [lsearch -all -index 0 $lines cell]]
if {$cell_count > $::env(ECO_PATCH_LIMIT)} {
    error "eco_patch: $cell_count cells, more than the limit of $::env(ECO_PATCH_LIMIT)"
}
set channel [open $::env(ECO_PATCH) w]
puts $channel [join $lines \n]
close $channel
dict for {master count} $counts {
    puts "eco_patch: $count $master"
}
puts "eco_patch: $cell_count cells, [dict size $outputs] endpoints"
