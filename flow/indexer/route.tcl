# Indexer detailed route

set here [file dirname [info script]]
source $here/setup.tcl
read_db $results/global_route.odb
set ::clock_tree_built 1
source $here/design.tcl
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Count the markers that a route left
proc route_markers {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# Route in detail
detailed_route -output_drc $results/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Go on from the wires left while markers remain
# The channel between the slice rows above slice 2 is the tightest spot, and
# the first call stopped there with a few markers.
foreach round {1 2 3} {
  set markers [route_markers $results/reports/route_drc.rpt]
  puts "route: $markers markers after call $round"
  if {$markers == 0} break
  detailed_route -output_drc $results/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Check antennas
check_antennas -report_file $results/reports/route_antennas.rpt

# Save the stage before extraction, which would drop the router's patches
write_db $results/route.odb
write_def $results/route.def
puts "route: done"
