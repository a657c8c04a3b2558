# Indexer pin placement

source [file join [file dirname [info script]] pin_order.tcl]
set south_pins [read_pin_order $::env(INTERFACE_DOC) "South edge, west to east"]
set west_pins [read_pin_order $::env(INTERFACE_DOC) "West edge, south to north"]

# Check the lists against the netlist
set listed [concat $south_pins $west_pins]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set missing {}
set unknown {}
foreach port $ports {
  if {$port ni $listed} {
    lappend missing $port
  }
}
foreach name $listed {
  if {$name ni $ports} {
    lappend unknown $name
  }
}
if {[llength $missing] || [llength $unknown]} {
  error "pins: order and netlist differ, missing [lrange $missing 0 9], unknown [lrange $unknown 0 9]"
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  error "pins: a port is listed twice"
}

# Spread the south edge on M5
# Pins sit on M5 tracks (0.012 um offset, 0.048 um pitch) at an equal step,
# centred on the edge.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set step [expr {floor(($die_width - 10.0) / ([llength $south_pins] - 1) / 0.048) * 0.048}]
set x [expr {($die_width - $step * ([llength $south_pins] - 1)) / 2}]
set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
foreach name $south_pins {
  place_pin -pin_name $name -layer M5 -location [list $x 0.192] -pin_size {0.024 0.384}
  set x [expr {$x + $step}]
}
puts [format "pins: %d on the south edge at %.3f um" [llength $south_pins] $step]

# Spread the west edge on M4 within the strip
set step [expr {floor(($strip - 4.0) / ([llength $west_pins] - 1) / 0.048) * 0.048}]
set y [expr {($strip - $step * ([llength $west_pins] - 1)) / 2}]
set y [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
foreach name $west_pins {
  place_pin -pin_name $name -layer M4 -location [list 0.192 $y] -pin_size {0.384 0.024}
  set y [expr {$y + $step}]
}
puts [format "pins: %d on the west edge at %.3f um" [llength $west_pins] $step]
