# Indexer pictures

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SLICE_LEF)] {
  read_lef $lef
}
read_def $::env(INDEXER_RESULTS)/place.def
set images $::env(INDEXER_IMAGES)

# Fix the frame at the die, 640 pixels wide
# The image is only written with an explicit area and resolution in an
# offscreen session.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 640.0}]
gui::fit

# Draw the placement without the grid
# Cells in the strip are narrower than a pixel at this scale, so their density
# is shown as a map over the outlines.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -resolution $resolution $images/indexer_placed.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Draw the horizontal congestion of a global route
# The router runs again here only to fill the map. The overflow figures come
# from the placement stage's own trial route. The unbuilt clock net is left out
# and the rerouting rounds are cut to five, because this router otherwise spends
# over ten minutes on the top. Only horizontal layers are shown, since the
# strip's buses are the risk and the slices leave the top no horizontal layer.
source $::env(KIT_TRACKS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 5 -verbose
gui::set_display_controls "Instances/*" visible false
gui::set_heatmap Routing Direction Horizontal
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -resolution $resolution $images/indexer_congestion.png
exit
