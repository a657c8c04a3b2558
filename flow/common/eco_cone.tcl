# ECO cones of a changed netlist

source $::env(ROOT)/flow/common/setup.tcl
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_TOP)
set block [ord::get_db_block]

# Read the changed endpoints and the cut points
set register_patterns {}
set endpoints {}
set cuts [dict create]
set scan_muxes {}
set channel [open $::env(ECO_CONFIG)]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        register {
            lappend register_patterns [lindex $words 1]
        }
        endpoint {
            lappend endpoints [lindex $words 1]
        }
        cut {
            dict set cuts [lindex $words 1] [lindex $words 2]
        }
        scan_mux {
            if {[llength $words] != 3} {
                error "eco_cone: '$line' in $::env(ECO_CONFIG) needs a register pattern and a select register"
            }
            lappend scan_muxes [lrange $words 1 2]
        }
        avoid - module_gates - region - rewire - split - move {
        }
        default {
            error "eco_cone: unknown line '$line' in $::env(ECO_CONFIG)"
        }
    }
}
close $channel

# Name a register by its source name, without the suffix for its kind or escapes
proc register_name {inst} {
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    return $name
}
proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}
proc is_clock_gate {inst} {
    regexp {^ICG} [[$inst getMaster] getName]
}
proc is_boundary {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]}
}

# Find the new registers and the registers whose next state changes
# A clock gate whose enable changes is named like a register, and its ENA pin is rewired.
set new_registers [dict create]
set registers [dict create]
set clock_gates [dict create]
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        dict set clock_gates [register_name $inst] $inst
    }
    if {![is_register $inst]} continue
    dict set registers [register_name $inst] $inst
    foreach pattern $register_patterns {
        if {[string match $pattern [register_name $inst]]} {
            dict set new_registers $inst 1
        }
    }
}
foreach pattern $register_patterns {
    if {![llength [dict filter $registers key $pattern]]} {
        error "eco_cone: no register of the netlist matches '$pattern'"
    }
}
foreach endpoint $endpoints {
    if {![dict exists $registers $endpoint] && ![dict exists $clock_gates $endpoint]} {
        error "eco_cone: endpoint $endpoint is no register or clock gate of the netlist"
    }
}

# Give the cone's signal for a net
# A cut net, a port, a register's output or a macro's output of the base becomes an input of the cone, and a
# constant stays a constant. Any other net is the cone's own, and its driver joins the cone.
set cells [dict create]
set pending {}
set inputs [dict create]
set input_names [dict create]
set used_cuts [dict create]
proc cone_input {reference} {
    global inputs input_names
    if {![dict exists $input_names $reference]} {
        set name in_[dict size $inputs]
        dict set inputs $name $reference
        dict set input_names $reference $name
    }
    return [dict get $input_names $reference]
}
proc cone_net {name} {
    return n_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}
proc net_signal {net} {
    global cuts used_cuts new_registers cells pending
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $cuts $name]} {
        dict set used_cuts $name 1
        return [cone_input [list pin [dict get $cuts $name]]]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [cone_input [list port [$bterm getName]]]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco_cone: net $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
        return 1'b0
    }
    if {[string match TIEHI* $master]} {
        return 1'b1
    }
    if {![dict exists $new_registers $inst] && [is_boundary $inst]} {
        return [cone_input [list output [register_name $inst]/[[$driver getMTerm] getName]]]
    }
    if {![dict exists $cells $inst]} {
        dict set cells $inst {}
        lappend pending $inst
    }
    return [cone_net $name]
}

# Walk back from each endpoint and new register to the cut points
set outputs [dict create]
foreach endpoint $endpoints {
    if {[dict exists $registers $endpoint]} {
        set inst [dict get $registers $endpoint]
        set pin D
    } else {
        set inst [dict get $clock_gates $endpoint]
        set pin ENA
    }
    dict set outputs out_[dict size $outputs] [list $endpoint $pin [net_signal [[$inst findITerm $pin] getNet]]]
}
dict for {inst flag} $new_registers {
    dict set cells $inst {}
    lappend pending $inst
}
set clock_net ""
while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[is_register $inst] && $pin eq "CLK"} {
            if {$clock_net eq ""} {
                set clock_net [$net getName]
            } elseif {[$net getName] ne $clock_net} {
                error "eco_cone: new registers on two clocks, $clock_net and [$net getName]"
            }
            lappend pins $pin clock
        } elseif {[$iterm isOutputSignal]} {
            lappend pins $pin [cone_net [$net getName]]
        } else {
            lappend pins $pin [net_signal $net]
        }
    }
    dict set cells $inst $pins
}
dict for {name pin} $cuts {
    if {![dict exists $used_cuts $name]} {
        error "eco_cone: cut $name is not reached from any endpoint"
    }
}

# Take the new registers' clock at a port, as the spare flops get theirs
set clock_port ""
if {$clock_net ne ""} {
    foreach bterm [[$block findNet $clock_net] getBTerms] {
        set clock_port [$bterm getName]
    }
    if {$clock_port eq ""} {
        error "eco_cone: the new registers' clock $clock_net comes from no port, which no spare flop has"
    }
}

# Give a cell's output as a list of terms, from the cell's Liberty function
proc cell_expression {master pin signals} {
    set pins [get_lib_pins */$master/$pin]
    if {![llength $pins]} {
        error "eco_cone: no Liberty pin $master/$pin"
    }
    set function [get_property [lindex $pins 0] function]
    set operators {* & & & + | | | ! ~ ^ ^ ( ( ) )}
    set expression {}
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $function] {
        if {[dict exists $signals $token]} {
            lappend expression [list signal [dict get $signals $token]]
        } elseif {[dict exists $operators $token]} {
            lappend expression [list operator [dict get $operators $token]]
        } else {
            error "eco_cone: unknown term '$token' in the function '$function' of $master/$pin"
        }
    }
    return $expression
}

# Gather the driver of each cone net, and the values that the cone computes
# Register outputs and cone inputs are the leaves; register inputs and endpoints are the targets.
set drivers [dict create]
set targets [dict create]
set registers_out [dict create]
dict for {inst pins} $cells {
    set master [[$inst getMaster] getName]
    if {[is_register $inst]} {
        set register [register_name $inst]
        dict set registers_out $register 1
        foreach {pin signal} $pins {
            switch $pin {
                CLK {}
                D {
                    dict set targets $register $signal
                }
                Q {
                    dict set drivers $signal [list [list signal $register]]
                }
                QN {
                    dict set drivers $signal [list {operator ~} [list signal $register]]
                }
                default {
                    error "eco_cone: register [$inst getName] ($master) has a pin $pin"
                }
            }
        }
        continue
    }
    set signals [dict create]
    foreach {pin signal} $pins {
        dict set signals $pin $signal
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            dict set drivers [dict get $signals $pin] [cell_expression $master $pin $signals]
        }
    }
}
dict for {name endpoint} $outputs {
    dict set targets $name [lindex $endpoint 2]
}

# Find the leaves below a signal
set leaf_sets [dict create]
proc leaves {signal} {
    global drivers leaf_sets
    if {$signal in {1'b0 1'b1}} {
        return {}
    }
    if {![dict exists $drivers $signal]} {
        return [list $signal]
    }
    if {[dict exists $leaf_sets $signal]} {
        return [dict get $leaf_sets $signal]
    }
    set found {}
    foreach term [dict get $drivers $signal] {
        if {[lindex $term 0] eq "signal"} {
            set found [concat $found [leaves [lindex $term 1]]]
        }
    }
    set found [lsort -unique $found]
    dict set leaf_sets $signal $found
    return $found
}

# Bound the cones
# The leaves are counted as the netlist reaches them, so a leaf that the logic around it masks counts as well.
# The read data of the bus registers reaches 55 this way (about 24 by their function), because the released
# decode brings in the write data.
set leaf_limit 64
dict for {target signal} $targets {
    set support [leaves $signal]
    if {[llength $support] > $leaf_limit} {
        error "eco_cone: $target depends on [llength $support] leaves, more than $leaf_limit"
    }
}

# Split the next state of each new register that a scan_mux line names on its select register
# The spare flop's scan multiplexer then takes the select on SE, the next state with the select high on SI and
# the next state with the select low on D (Shannon's expansion, exact for any function). A register that loads
# on an enable and holds otherwise needs no gate for its hold but an inverter from QN to D, and one that clears
# on a select needs none for its clear, where a gate would otherwise lie between the select's net and D. The cone
# holds such a register as an instance of the spare's scan flop, which synthesis keeps and counts as a load.
set cofactors [dict create]
set select_indices [dict create]
proc cofactor {signal select value} {
    global drivers cofactors select_indices
    if {$signal eq $select} {
        return 1'b$value
    }
    if {$signal in {1'b0 1'b1} || ![dict exists $drivers $signal] || $select ni [leaves $signal]} {
        return $signal
    }
    set key [list $signal $select $value]
    if {![dict exists $cofactors $key]} {
        if {![dict exists $select_indices $select]} {
            dict set select_indices $select [dict size $select_indices]
        }
        set name ${signal}_s[dict get $select_indices $select]_$value
        dict set cofactors $key $name
        set terms {}
        foreach term [dict get $drivers $signal] {
            if {[lindex $term 0] eq "signal"} {
                set term [list signal [cofactor [lindex $term 1] $select $value]]
            }
            lappend terms $term
        }
        dict set drivers $name $terms
    }
    return [dict get $cofactors $key]
}
set mux_registers [dict create]
foreach entry $scan_muxes {
    lassign $entry pattern select
    if {![dict exists $registers_out $select] || ![dict exists $new_registers [dict get $registers $select]]} {
        error "eco_cone: the scan multiplexer's select $select is no new register of the netlist"
    }
    set matched 0
    dict for {register flag} $registers_out {
        if {![string match $pattern $register] || ![dict exists $new_registers [dict get $registers $register]]} continue
        if {[dict exists $mux_registers $register]} {
            error "eco_cone: register $register matches two scan_mux lines"
        }
        if {$register eq $select} {
            error "eco_cone: register $register is its own scan multiplexer's select"
        }
        incr matched
        set next [dict get $targets $register]
        dict set mux_registers $register [list $select [cofactor $next $select 1] [cofactor $next $select 0]]
    }
    if {!$matched} {
        error "eco_cone: no new register matches the scan_mux pattern '$pattern'"
    }
}
set flop_master ""
if {[dict size $mux_registers]} {
    set channel [open spare_cells.txt]
    foreach master [split [read $channel]] {
        if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive threshold] && $flop_master eq ""} {
            set flop_master SDFHx${drive}_ASAP7_75t_$threshold
        }
    }
    close $channel
    if {$flop_master eq ""} {
        error "eco_cone: registers take their scan multiplexer, and the spares hold no flop"
    }
}
dict for {register mux} $mux_registers {
    dict unset targets $register
}

# Write the cone as one assignment a net, from the cells' functions
# A net that several cells read stays one wire, so that synthesis shares it and is free to restructure the rest.
proc port_name {signal} {
    if {[string match in_* $signal] || [string match n_* $signal] || $signal in {1'b0 1'b1}} {
        return $signal
    }
    return "\\$signal "
}
proc verilog_expression {terms} {
    set text ""
    foreach term $terms {
        lassign $term kind value
        if {$kind eq "signal"} {
            append text [port_name $value]
        } else {
            append text $value
        }
    }
    return $text
}
set channel [open $::env(ECO_CONE) w]
set ports [concat clock [dict keys $inputs] [dict keys $outputs]]
puts $channel "module eco_cone ([join $ports {, }]);"
puts $channel "  input clock;"
foreach name [dict keys $inputs] {
    puts $channel "  input $name;"
}
foreach name [dict keys $outputs] {
    puts $channel "  output $name;"
}
dict for {register flag} $registers_out {
    if {[dict exists $mux_registers $register]} {
        lassign [dict get $mux_registers $register] select data_high data_low
        set qn [cone_net ${register}_qn]
        puts $channel "  wire [port_name $register];"
        puts $channel "  wire $qn;"
        puts $channel "  $flop_master \\${register}\$scan_mux (.CLK(clock), .SE([port_name $select]),\
            .SI([port_name $data_high]), .D([port_name $data_low]), .QN($qn));"
        puts $channel "  assign [port_name $register] = ~$qn;"
    } else {
        puts $channel "  reg [port_name $register];"
    }
}
foreach net [dict keys $drivers] {
    puts $channel "  wire $net;"
}
dict for {net terms} $drivers {
    puts $channel "  assign $net = [verilog_expression $terms];"
}
dict for {target signal} $targets {
    if {[dict exists $outputs $target]} {
        puts $channel "  assign $target = [port_name $signal];"
    } else {
        puts $channel "  always @(posedge clock) [port_name $target] <= [port_name $signal];"
    }
}
puts $channel "endmodule"
close $channel

# Write constraints that make the cut points late, so that synthesis puts them next to the endpoints
# A cut net is the released logic's own next state, which may be the design's slowest path, while the new logic
# starts at registers. The figures only rank the inputs.
set channel [open $::env(ECO_CONE_SDC) w]
puts $channel "create_clock -name clock -period 1000 \[get_ports clock\]"

# Bound the fanout, so that a net that reaches spares across several modules gets buffers
puts $channel "set_max_fanout 8 \[current_design\]"
dict for {name reference} $inputs {
    set delay [expr {[lindex $reference 0] eq "pin" ? 900 : 0}]
    puts $channel "set_input_delay -clock clock $delay \[get_ports $name\]"
}
dict for {name endpoint} $outputs {
    puts $channel "set_output_delay -clock clock 0 \[get_ports $name\]"
}
close $channel
set channel [open $::env(ECO_CONE_PORTS) w]
if {$clock_port ne ""} {
    puts $channel [list clock clock $clock_port]
}
dict for {name reference} $inputs {
    puts $channel [list input $name $reference]
}
dict for {name endpoint} $outputs {
    puts $channel [list output $name [lrange $endpoint 0 1]]
}
close $channel
puts "eco_cone: [dict size $cells] cells, [dict size $inputs] inputs, [dict size $outputs] endpoints,\
    [dict size $mux_registers] registers on their scan multiplexer, clock $clock_net"
