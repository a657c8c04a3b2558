# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[info exists ::env(IMAGE_BLOCK_LEFS)]} {
    foreach lef $::env(IMAGE_BLOCK_LEFS) {
        read_lef $lef
    }
}

# Leave on a read error, because the window would otherwise stay open
if {[catch {read_def $::env(IMAGE_DEF)} message]} {
    puts stderr "image: $message"
    exit 1
}

# Show cells, macros and pins without the power grid
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Save the whole die about 600 pixels wide
# The image is only written with an explicit area and resolution in an offscreen session.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / 600.0}]
save_image -area $area -resolution $resolution $::env(IMAGE_FILE)
exit
