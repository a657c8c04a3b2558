# Indexer scan flops and chains

set here [file dirname [info script]]
source $here/setup.tcl
read_db $results/place.odb
source $here/design.tcl
set block [ord::get_db_block]

# Sort the top's flops by clock
# The reset synchronizers' own flops stay plain and off the chains, because
# their first stage would otherwise take scan data in place of the raw reset.
# Spare flops stay off the chains too.
set domain [dict create]
foreach clock {core_clk apb_clk} {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [string match {u_reset.*.stage_*} $name] || [string match spare_* $name]} continue
    dict set domain $name $clock
  }
}
puts "scan: [dict size $domain] flops on the chains"

# Swap each flop for the scan flop of the same drive and threshold
# Both keep their state behind QN. The scan input takes the flop's own output
# until the chains are stitched below.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $domain $name]} continue
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive threshold]} {
    error "scan: $name ([[$inst getMaster] getName]) has no scan twin"
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$threshold] $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm QN] connect $output_net
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output_net
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# Check that only the reset synchronizers stay plain
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] != 8 || [llength [lsearch -all -inline -not $plain {u_reset.*.stage_*}]]} {
  error "scan: [llength $plain] plain flops, such as [lrange $plain 0 9]"
}

# Legalize the wider scan flops
detailed_placement
check_placement

# Order a chain in bands across the strip
# Bands about sqrt(3 * area / flops) tall give the shortest snake. An even
# number of bands ends the chain on the west side, where its ports are.
proc snake {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, 1)}]
  set count [expr {max(2, 2 * round($height / sqrt(3.0 * $width * $height / [llength $flops]) / 2.0))}]
  set band [expr {$height / double($count) + 1}]
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int(([lindex $flop 2] - $y_low) / $band)}] $flop
  }
  set order {}
  for {set key 0} {$key < $count} {incr key} {
    if {![dict exists $bands $key]} continue
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {$key % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

# Collect each domain's flops with their centres
# A synchronizer's second stage is left out here and put right behind its
# first stage, so that no chain ends on a first stage.
set members [dict create core_clk {} apb_clk {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $domain $name] || [string match {*sync.stage_second*} $name]} continue
  set box [$inst getBBox]
  dict lappend members [dict get $domain $name] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the net on a port, creating it if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch chain 16 through the core_clk flops and chain 17 through the apb_clk flops
# SDFHx has only QN, so a chain inverts once per flop. The scan output keeps
# the buffer that synthesis put on the tied-off port, and the tie goes.
set summary {}
foreach {chain clock} {16 core_clk 17 apb_clk} {
  set order {}
  foreach flop [snake [dict get $members $clock]] {
    set inst [lindex $flop 0]
    lappend order $inst
    if {[string match {*sync.stage_first*} [$inst getName]]} {
      set second [$block findInst [string map {stage_first stage_second} [$inst getName]]]
      if {$second eq "NULL"} {
        error "scan: no second stage behind [$inst getName]"
      }
      lappend order $second
    }
  }

  set previous_net [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }

  set driver [[port_net "scan_out\[$chain\]"] getFirstOutput]
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is driven by [[$driver_inst getMaster] getName], not a buffer"
  }
  set buffer_input [$driver_inst findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  set length 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [$from getLocation] x_from y_from
    lassign [$to getLocation] x_to y_to
    set length [expr {$length + abs($x_from - $x_to) + abs($y_from - $y_to)}]
  }
  set line [format "scan: chain %d on %s holds %d flops, %.0f um between them, ends at %s" \
    $chain $clock [llength $order] [ord::dbu_to_microns $length] [[lindex $order end] getName]]
  puts $line
  lappend summary $line
}

# Buffer the new scan inputs
foreach chain {16 17} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets "scan_in\[$chain\]"] \
    -buffer_name scan_in_${chain}_port_buffer -net_name scan_in_${chain}_port_net
}

# Time the shift paths too
# scan_en is left free from here on, so that hold repair also sees the hops
# between scan flops. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Repair the enable tree, the new hops and setup, then legalize
estimate_parasitics -placement
repair_design
flow_hook held_ports
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement

# Save the stage
estimate_parasitics -placement
report_stage scan $results/reports
set channel [open $results/reports/scan_chains.txt w]
puts $channel [join $summary "\n"]
close $channel
write_db $results/scan.odb
write_def $results/scan.def
write_verilog $results/scan.v
puts "scan: done"
