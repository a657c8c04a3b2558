# Indexer clock trees

set here [file dirname [info script]]
source $here/setup.tcl
read_db $results/scan.odb
source $here/design.tcl
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Read the slices' insertion tables
source $here/clock_balance.tcl

# Take the slice clock pins off the clock net
# Left on the net, the slices pull every flop down to their own insertion
# delay plus the way to the upper row, and the tree grows to 20 levels. They
# are hung on the finished tree below instead.
set slice_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm core_clk]
  lappend slice_pins $pin
  $pin disconnect
}
puts "cts: [llength $slice_pins] slice clock pins taken off the tree"

# Build both register trees from strong SLVT buffers, priced on M5
# The kit's clock wire value is M2-like, and clock nets go on M5 to M7.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $tree_buffers {*}[flow_hook tree_limits]

# Time the tree as built
set ::clock_tree_built 1
source $here/design.tcl
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep the spare flops out of repair, now that the tree stands
source $::env(ROOT)/flow/common/spares.tcl
hold_spares 1

# Order the top's own scan chains by clock leaf
source $::env(ROOT)/flow/common/scan_order.tcl
order_chain_by_leaf {scan_in[16]} {scan_out[16]}
order_chain_by_leaf {scan_in[17]} {scan_out[17]}

# Place a new buffer, driving a new clock net from a given net
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Run a repeated clock branch from the root of the tree to a pin
# The branch runs along the middle of the strip in steps of 60 um, turns north
# under the pin and ends two rows under it. A pin of the upper row is reached
# over the lower slice on M7, from a strong buffer at the top of the strip to a
# last buffer in the channel between the rows. The branch takes SLVT cells, as
# the slice's own tree and the top's register tree do, so that all three part
# alike between SS and FF.
proc clock_branch {pin name root strip_middle strip_top} {
  set row [[lindex [[ord::get_db_block] getRows] 0] getBBox]
  set row_height [expr {[$row yMax] - [$row yMin]}]
  lassign [[$root getFirstOutput] getAvgXY] found x y
  lassign [$pin getAvgXY] found pin_x pin_y
  set step [ord::microns_to_dbu 60]
  set net $root
  set count 0
  set net [clock_buffer ${name}_[incr count] BUFx12f_ASAP7_75t_SL $net $x $y]
  set steps [expr {max(1, int(ceil(abs($pin_x - $x) / double($step))))}]
  for {set i 1} {$i <= $steps} {incr i} {
    set x_next [expr {$x + ($pin_x - $x) * $i / double($steps)}]
    set net [clock_buffer ${name}_[incr count] BUFx12f_ASAP7_75t_SL $net $x_next $strip_middle]
  }
  set landing [expr {$strip_top - 2 * $row_height}]
  if {$pin_y - $strip_top > [ord::microns_to_dbu 20]} {
    set net [clock_buffer ${name}_[incr count] BUFx16f_ASAP7_75t_SL $net $pin_x $landing]
    set landing [expr {$pin_y - 2 * $row_height}]
  }
  set net [clock_buffer ${name}_[incr count] BUFx12f_ASAP7_75t_L $net $pin_x $landing]
  $pin disconnect
  $pin connect $net
  return $count
}

# Delay a pin by one small buffer in front of it
proc pad_pin {pin name} {
  set net [$pin getNet]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set padded [clock_buffer $name BUFx4_ASAP7_75t_L $net $x $y]
  $pin disconnect
  $pin connect $padded
}

# Hang each slice on the tree
# A slice's registers see the clock at its pin plus its own insertion delay,
# which the slice's table gives against the pin's slew. Each branch leaves the
# root, and small buffers in front of the pin then make up what the branch
# lacks, measured after each round.
set root [[$block findBTerm core_clk] getNet]
set root [[[[lindex [$root getITerms] 0] getInst] findITerm Y] getNet]
set strip_top Inf
foreach pin $slice_pins {
  set strip_top [expr {min($strip_top, [[[$pin getInst] getBBox] yMin])}]
}
set strip_middle [expr {$strip_top / 2}]
set hung {}
foreach pin $slice_pins {
  set name [string map {u_slice slice_clock} [[$pin getInst] getName]]
  clock_branch $pin $name $root $strip_middle $strip_top
  lappend hung $pin $name
}

# Return how far a slice's registers lie behind the top flops' mean
proc slice_lateness {pin mean} {
  expr {[slice_registers [[$pin getInst] getName]] - $mean}
}

# Hold the register tree back until every branch can meet its aim
# The branches to the far slices reach their pins later than the slices'
# insertion delay allows. A chain of buffers under the root delays every flop
# alike, which costs no slack between flops, and the branches keep the
# root's own edge.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
set late 0
foreach {pin name} $hung {
  set late [expr {max($late, [slice_lateness $pin $mean])}]
}
set tree_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
    lappend tree_loads $iterm
  }
}
set hold_back 0
set net $root
set step 16.0
lassign [[$root getFirstOutput] getAvgXY] found x y
foreach round {1 2 3} {
  if {$late <= -2} break
  set count [expr {int(ceil($late / $step))}]
  set before_round [mean_clock_arrival core_clk slow]
  for {set i 1} {$i <= $count} {incr i} {
    set net [clock_buffer clock_hold_back[incr hold_back] BUFx12f_ASAP7_75t_L $net $x $y]
  }
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  set step [expr {max(8.0, ($mean - $before_round) / $count)}]
  set late -Inf
  foreach {pin name} $hung {
    set late [expr {max($late, [slice_lateness $pin $mean])}]
  }
}
puts [format "cts: %d buffers of %.1f ps hold the tree back, mean now %.1f ps, latest slice %+.1f ps from it" \
  $hold_back $step $mean $late]

# Part the top's mean between the corners as the slices' arrivals part
# A slice's branch runs long wires, and its delay falls less from SS to FF than
# the chain's cells do, so a top mean set at SS leaves the slices late at FF,
# and the threshold trim after routing moves a slice about 3.3 ps at SS for each
# 1 ps at FF, which cannot close that. Two more chain buffers, with chain
# buffers moved to SLVT until the SS mean is back where it was, hold the top's
# registers back at FF alone, by about 5 ps a buffer.
set extra_chain 2
set slow_before [mean_clock_arrival core_clk slow]
set fast_before [mean_clock_arrival core_clk fast]
for {set i 0} {$i < $extra_chain} {incr i} {
  set net [clock_buffer clock_hold_back[incr hold_back] BUFx12f_ASAP7_75t_L $net $x $y]
}
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $net
}
estimate_parasitics -placement
set chain_slvt 0
while {$chain_slvt < $hold_back && [mean_clock_arrival core_clk slow] > $slow_before + 1.0} {
  replace_cell clock_hold_back[incr chain_slvt] BUFx12f_ASAP7_75t_SL
}
puts [format "cts: %d chain buffers, %d in SLVT, top mean %.1f ps at SS (was %.1f ps) and %.1f ps at FF (was %.1f ps)" \
  $hold_back $chain_slvt [mean_clock_arrival core_clk slow] $slow_before [mean_clock_arrival core_clk fast] $fast_before]

# Pad each branch up to the mean
# The first round adds one buffer, so that the next rounds know its delay.
set_propagated_clock [all_clocks]
set pads [dict create]
foreach round {1 2 3 4} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  set before [dict create]
  foreach {pin name} $hung {
    set lateness [slice_lateness $pin $mean]
    dict set before $name $lateness
    set short [expr {-$lateness}]
    if {$round == 1} {
      set count [expr {$short > 12 ? 1 : 0}]
    } else {
      set step [dict get $pad_delay $name]
      set count [expr {$step > 0 ? max(0, int(floor($short / $step + 0.5))) : 0}]
    }
    for {set i 0} {$i < $count} {incr i} {
      dict incr pads $name
      pad_pin $pin ${name}_pad[dict get $pads $name]
    }
    puts [format "cts: round %d, %s registers %+.1f ps from the mean, %d buffers added" \
      $round $name $lateness $count]
  }
  if {$round == 1} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival core_clk slow]
    set pad_delay [dict create]
    foreach {pin name} $hung {
      dict set pad_delay $name [expr {[slice_lateness $pin $mean] - [dict get $before $name]}]
    }
  }
}

# Size each pin's last drivers for the remainder
estimate_parasitics -placement
set clock_balance_wires placement
trim_slice_clocks
global_connect
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slice_clocks $results/reports/cts_slices_built.txt
puts [exec cat $results/reports/cts_slices_built.txt]

# Repair slew, setup and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 3 -max_buffer_percent 40
set_dont_use $::env(HOLD_CELLS)
detailed_placement
optimize_mirroring
check_placement

# Report the trees at each corner
estimate_parasitics -placement
set clock_report $results/reports/cts_clock.rpt
file delete $clock_report
foreach corner [sta::corners] {
  report_clock_skew -corner [$corner name] -digits 1 >> $clock_report
  report_clock_latency -corner [$corner name] -digits 1 >> $clock_report
}
report_slice_clocks $results/reports/cts_slices.txt
puts [exec cat $results/reports/cts_slices.txt]

# Save the stage
report_stage cts $results/reports
write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v
puts "cts: done"
