# Indexer floorplan

set here [file dirname [info script]]
source $here/setup.tcl
read_verilog $::env(INDEXER_NETLIST)
link_design tsi_indexer
set block [ord::get_db_block]

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "floorplan: expected eight slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
puts "floorplan: slice $slice_width x $slice_height um"

# Size the outline
# Slice origins step on a 0.432 um grid in x (sites and M5 tracks agree
# there, so slice pins land on the top's tracks) and on two rows in y.
# Steps are rounded down, so channels never exceed 10 um.
set grid_x 0.432
set grid_y 0.54
set channel 10.0
set strip [expr {ceil(50.0 / $grid_y) * $grid_y}]
set edge 3.024
set step_x [expr {floor(($slice_width + $channel) / $grid_x) * $grid_x}]
set step_y [expr {floor(($slice_height + $channel) / $grid_y) * $grid_y}]
set die_width [expr {2 * $edge + 3 * $step_x + $slice_width}]
set die_width [expr {ceil($die_width / $grid_x) * $grid_x}]
set slices_top [expr {$strip + $step_y + $slice_height}]
set core_top [expr {1.08 + ceil(($slices_top - 1.08) / 0.27) * 0.27}]
set die_height [expr {ceil(($core_top + $edge) / $grid_y) * $grid_y}]
puts [format "floorplan: die %.3f x %.3f um, channels %.3f x %.3f um" \
  $die_width $die_height [expr {$step_x - $slice_width}] [expr {$step_y - $slice_height}]]

# Make rows and tracks
# Rows stop at the top of the upper slices, so no cell lands in the north margin.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] $core_top]
source $::env(KIT_TRACKS)
source $here/design.tcl

# Place the slices
# Slice s stands in column s mod 4, in the lower row for s < 4. Slices s and
# s + 4 share a column, as the broadcast registers expect. Every slice keeps
# R0, so its south-edge pins face the strip.
foreach inst $slices {
  if {![regexp {u_slice([0-7])$} [$inst getName] -> number]} {
    error "floorplan: unexpected slice instance [$inst getName]"
  }
  set x [expr {$edge + ($number % 4) * $step_x}]
  set y [expr {$strip + ($number / 4) * $step_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Keep global placement out of the channel between the slice rows
# The upper row's pins open into this channel, and the sample store drawn to
# them left the router short of tracks there. Repair and the tree may still
# place buffers in it.
set row_gap_bottom [expr {$strip + $slice_height}]
set row_gap_top [expr {$strip + $step_y}]
set row_gap [odb::dbBlockage_create $block [ord::microns_to_dbu 1.08] [ord::microns_to_dbu $row_gap_bottom] \
  [ord::microns_to_dbu [expr {$die_width - 1.08}]] [ord::microns_to_dbu $row_gap_top]]
$row_gap setSoft

# Cut rows and insert taps
# Rows under the slices go, and so do the short rows left in the 10 um
# channels between columns, which would get no taps.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 \
  -halo_width_y 1.08 \
  -row_min_width 14

# Place the pins
source $here/pins.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def
puts "floorplan: done"
