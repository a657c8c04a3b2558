# Indexer placement

set here [file dirname [info script]]
source $here/setup.tcl
read_db $results/pdn.odb
source $here/design.tcl
set block [ord::get_db_block]

# Check the constraints
# Stop on a constraint that names nothing or an endpoint left untimed, before
# spending time on placement. The raw resets have no input delay and are timed
# by their set_max_delay alone, so a listed port or endpoint passes when a
# path to or from it is still reported. Scan outputs have no path until the
# slices' chains are stitched, and are only listed until then.
with_output_to_variable setup_log {check_setup -verbose}
puts -nonewline $setup_log
set untimed {}
set waiting {}
set kind ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb kind]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set target [get_ports -quiet $name]
  if {$target eq ""} {
    set target [get_pins -quiet $name]
  }
  set path ""
  if {[string match "*missing set_input_delay*" $kind]} {
    with_output_to_variable path {report_checks -from $target -format end}
  } elseif {[string match "*unconstrained endpoint*" $kind]} {
    with_output_to_variable path {report_checks -to $target -format end}
  }
  if {[regexp {Slack} $path]} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $kind] && [string match {scan_out\[*\]} $name]} {
    lappend waiting $name
  } else {
    lappend untimed "$kind: $name"
  }
}
if {[llength $waiting]} {
  puts "place: [llength $waiting] scan outputs wait for stitched chains: [lrange $waiting 0 3]"
}
if {[regexp {not found} $sdc_log] || [llength $untimed]} {
  error "place: the constraints leave [llength $untimed] items untimed ([lrange $untimed 0 4]) or name nothing"
}

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Place globally
# The strip holds few cells for its area, so a moderate target density keeps
# each unit together near its slices' pins instead of spread along the strip.
set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Add the spare modules beside the logic, and keep repair off them
# Squares of 36 um in the strip hold about 1,000 cells each and take a module of their own. The channel
# between the slice rows holds about 100 cells a square, and its modules only cover its cells within 44 um.
# Those modules lie 150 um or more from any register, so once the pool is legalized their flops go (a reach
# of 60 um).
source $::env(ROOT)/flow/common/spares.tcl
add_spares 36 300 44 [[$block findBTerm core_clk] getNet]
hold_spares 0

# Repair slew, load and long wires
estimate_parasitics -placement
repair_design
flow_hook held_ports
detailed_placement
check_placement -verbose
drop_far_spare_flops 60

# Repair setup
estimate_parasitics -placement
flow_hook indexer_repair
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
report_stage place $results/reports
report_checks -path_delay max -format end -slack_max 0 -group_path_count 200 > $results/reports/place_failing.rpt
report_design_area

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# Route globally for the congestion map
# The trial keeps going past overflow so that the report shows where the
# strip runs short, and the database above stays the placed one.
global_route -allow_congestion -congestion_report_file $results/reports/congestion.rpt
write_guides $results/place.guide

# Count the nets that cross the strip's middle
# A net counts once if any of its horizontal guides spans the vertical line
# through the centre of the die below the lower slices.
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set strip_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_top [expr {min($strip_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set guides [open $results/place.guide]
set crossing 0
set net ""
set counted 0
while {[gets $guides line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
    set counted 0
  } elseif {[llength $line] == 5 && !$counted} {
    lassign $line x_low y_low x_high y_high layer
    set x_low [ord::dbu_to_microns $x_low]
    set x_high [ord::dbu_to_microns $x_high]
    set y_high [ord::dbu_to_microns $y_high]
    if {$layer in {M2 M4 M6} && $x_low < $middle && $x_high > $middle && $y_high <= $strip_top} {
      incr crossing
      set counted 1
    }
  }
}
close $guides
puts "place: $crossing nets cross the strip's middle"
puts "place: done"
