# Full clock paths to chosen ports in flat timing
# A probe beside the flat timing check: it loads both levels the same way,
# in one mode and at one corner, and prints the worst path of the chosen
# check to each named top port with both clock paths expanded, so that the
# clock reconvergence credit and the capture reference can be read. It
# judges nothing.

foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_PORTS FLAT_CHECK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat paths: $name is not set"
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC} {
  if {![file exists $::env($name)]} {
    error "flat paths: $name does not name a file"
  }
}
set corner $::env(FLAT_CORNER)
set check [dict get {setup max hold min} $::env(FLAT_CHECK)]
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

# Cells, macros and both netlists, with each slice's parasitics at its instance
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library [concat $::env([dict get {SS LIBS_SLOW FF LIBS_FAST} $corner]) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tsi_indexer
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Constraints and macro derates as the flat timing check sets them
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

set_cmd_units -time ps
puts "flat paths: $::env(FLAT_MODE) mode at $corner, $::env(FLAT_CHECK)"
foreach port $::env(FLAT_PORTS) {
  set pins [get_ports -quiet $port]
  if {[llength $pins] == 0} {
    error "flat paths: no port $port"
  }
  puts "flat paths: to $port"
  report_checks -to $pins -path_delay $check -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
