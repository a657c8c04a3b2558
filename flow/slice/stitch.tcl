# Slice scan stitching

source $::env(ROOT)/flow/common/setup.tcl
set folder $::env(SLICE_BUILD)
read_db $folder/place.odb
source $::env(ROOT)/flow/common/constraints.tcl
set block [ord::get_db_block]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < 2} {
    error "stitch: only $flop_count scan flops"
}

# Split a list of flops in two halves of equal count by x
proc split_by_x {flops} {
    set sorted [lsort -integer -index 1 $flops]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Order a strip band by band, snaking in x, going north or south
# A band of about sqrt(3 * area / flops) in height gives the shortest snake, under 2 um a hop here. Single rows
# would hold about two flops each, and nearly every hop would then cross the strip.
proc snake {flops direction} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
    set band [expr {max(int(sqrt(3.0 * $width * $height / [llength $flops])), 1)}]
    set bands [dict create]
    foreach flop $flops {
        dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} {
        set band_keys [lreverse $band_keys]
    }
    set order {}
    set eastward 1
    foreach key $band_keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Order each chain as a U in its half of the slice
# Chain 0 takes the west half and chain 1 the east half. Each chain runs north through the strip nearer the
# middle and back south through the outer strip, so that both of its ends lie at the south edge with the pins.
lassign [split_by_x $flops] west east
lassign [split_by_x $west] west_outer west_inner
lassign [split_by_x $east] east_inner east_outer
set chain_order [dict create \
    0 [concat [snake $west_inner north] [snake $west_outer south]] \
    1 [concat [snake $east_inner north] [snake $east_outer south]]]

# Return the net on a port, creating it if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain from its scan input to its scan output
# The SDFH flops have only QN, so a chain inverts once per flop. The scan output keeps the buffer that synthesis
# put on the tied-off port, and that buffer now takes the last flop's QN. The tie cell behind it is removed.
foreach chain [lsort -integer [dict keys $chain_order]] {
    set order [dict get $chain_order $chain]
    set previous_net [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
    }

    # Hand the last flop to the scan output
    set output_net [port_net "scan_out\[$chain\]"]
    set driver [$output_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "stitch: scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
        error "stitch: scan_out\[$chain\] is driven by [[$driver_inst getMaster] getName], not a buffer"
    }
    set buffer_input [$driver_inst findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    # Report the chain and its length
    set length 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        set length [expr {$length + abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
    }
    puts [format "stitch: chain %d holds %d flops, %.0f um between them" $chain [llength $order] [ord::dbu_to_microns $length]]
}

# Put a buffer on each input that meets a gate
# Inputs that reach only flops, buffers or inverters are already isolated from the top's wire. One that also
# feeds a gate directly would load that wire with the gate. The clock port is left to the tree.
set clock_ports [lmap source [get_property [all_clocks] sources] {get_full_name $source}]
set gated_inputs {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(SDFH|BUF|INV)} [$master getName]]} {
            lappend gated_inputs [$net getName]
            break
        }
    }
}
foreach name $gated_inputs {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $name] -buffer_name ${name}_port_buffer \
        -net_name ${name}_port_net
}
puts "stitch: input buffers on [join $gated_inputs {, }]"

# Buffer the new long scan nets, then legalize
# A hop across a bank row loads the flop output that feeds it, so setup is repaired again, as in placement.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_vt_swap
detailed_placement
optimize_mirroring
check_placement

# Save the stage
estimate_parasitics -placement
report_stage stitch $folder/reports
write_db $folder/stitch.odb
write_def $folder/stitch.def
write_verilog $folder/stitch.v
