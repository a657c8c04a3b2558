# Slice clock tree

source $::env(ROOT)/flow/common/setup.tcl
set folder $::env(SLICE_BUILD)
read_db $folder/stitch.odb
source $::env(ROOT)/flow/common/constraints.tcl
set block [ord::get_db_block]

# Take the bank clock pins off the clock net
# The tree builder would give the twelve banks a macro tree of their own, clocked well apart from the flops
# that talk to them. They are joined to the register tree once it stands. Their inputs need 50 ps of hold at
# every corner, which the hold repair below pays with both corners loaded.
set bank_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend bank_pins $pin
    $pin disconnect
}
puts "cts: [llength $bank_pins] bank clock pins taken off the tree"

# Swap the clock gates for the SLVT cell of twice the drive
# Half the flops sit behind a gate, and the tree is balanced to the gated branches, so the gate's own delay
# sets the depth of the whole tree. The RVT cell of the wrapper took 38 ps at SS and held the tree at seven
# levels.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
    }
}

# Build the register tree from strong SLVT buffers, priced on M5
# The kit's clock wire value is M2-like. Clock nets go on M5, which has about 40% of that resistance. Sink
# clusters up to 90 um across let a leaf take up to 64 flops, which the block's 3,986 flops and 131 x 144 um
# outline fill with about 120 leaves.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $tree_buffers {*}[flow_hook tree_limits] \
    -sink_clustering_max_diameter 90

# Find the depth of every net of the tree, counted in buffers from the clock port
set clock_port_net [[$block findBTerm core_clk] getNet]
set depths [dict create $clock_port_net 0]
set frontier [list $clock_port_net]
set leaf_depth 0
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set depth [dict get $depths $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [dict exists $depths $output]} continue
            dict set depths $output [expr {$depth + 1}]
            set leaf_depth [expr {max($leaf_depth, $depth + 1)}]
            lappend next $output
        }
    }
    set frontier $next
}

# Give each bank a strong buffer of its own, fed from the nearest net two levels below the port
# Bank inputs need 50 ps of hold at every corner, and the bank pins have over 90 ps of setup slack at SS, so the
# banks take their clock ahead of the flops. Hung on the root's own net, the twelve bank wires slowed every
# leaf by 7 ps. A buffer of its own at each pin keeps the long wire on the strong side.
set bank_depth 2
set taps {}
dict for {net depth} $depths {
    if {$depth != $bank_depth} continue
    lassign [[$net getFirstOutput] getAvgXY] found x y
    lappend taps [list $net $x $y]
}
set bank_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach pin $bank_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance Inf
    foreach tap $taps {
        lassign $tap net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    # Place the buffer in the channel beside the pin, and let legalization find its row
    set bank [$pin getInst]
    set name [string map {u_macro clock_buffer} [$bank getName]]
    set buffer [odb::dbInst_create $block $bank_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$bank getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {[$box xMin] - 4 * $site_width - [$bank_buffer getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + 4 * $site_width}]
    }
    $buffer setLocation $buffer_x [expr {$pin_y - [$bank_buffer getHeight]}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s fed from %s at depth %d, %.1f um away" $name [$best getName] $bank_depth \
        [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement

# Keep the spare flops out of repair, now that the tree stands
source $::env(ROOT)/flow/common/spares.tcl
hold_spares 1

# Order the scan chains by clock leaf
source $::env(ROOT)/flow/common/scan_order.tcl
order_chain_by_leaf {scan_in[0]} {scan_out[0]}
order_chain_by_leaf {scan_in[1]} {scan_out[1]}

# Read the constraints again against the built tree
# Port budgets now count from the mean arrival at the registers, so the file is read once more with the tree
# built. Reading it again clears the propagated clock, and the kit's wire values, so both are set again.
set ::clock_tree_built 1
source $::env(ROOT)/flow/common/constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Repair slew, setup and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_vt_swap
source $::env(ROOT)/flow/slice/output_hold.tcl
hold_outputs_past_mean 40
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 3 -max_buffer_percent 40
set_dont_use $::env(HOLD_CELLS)
detailed_placement
optimize_mirroring
check_placement

# Report the tree at each corner
estimate_parasitics -placement
set clock_report $folder/reports/cts_clock.rpt
file delete $clock_report
foreach corner [sta::corners] {
    report_clock_skew -corner [$corner name] -digits 1 >> $clock_report
    report_clock_latency -corner [$corner name] -digits 1 >> $clock_report
}

# Save the stage
report_stage cts $folder/reports
write_db $folder/cts.odb
write_def $folder/cts.def
write_verilog $folder/cts.v
