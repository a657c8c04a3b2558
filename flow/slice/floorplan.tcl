# Slice floorplan

source $::env(ROOT)/flow/common/setup.tcl
read_verilog $::env(SLICE_BUILD)/synth.v
link_design tsi_slice
source $::env(ROOT)/flow/common/constraints.tcl

# Size the die from the trial synthesis
set width 131.22
set height 143.64
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(KIT_TRACKS)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the banks by their macro
proc banks_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        error "floorplan: no instance of $master_name"
    }
    return [lsort -dictionary $names]
}

# Place one row of banks in back-to-back pairs
# Even banks are mirrored so that their pins face east, odd banks face west, and every pin edge faces a channel
# that opens south. The outer banks stand flush with the core edge, so no short row is left beside them.
proc place_bank_row {names bottom left right} {
    set bank_width [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $names 0]] getMaster] getWidth]]
    set channels [expr {[llength $names] / 2}]
    set channel [expr {($right - $left - [llength $names] * $bank_width) / $channels}]
    set index 0
    foreach name $names {
        set x [expr {$left + $index * $bank_width + (($index + 1) / 2) * $channel}]
        set orientation [expr {$index % 2 ? "R0" : "MY"}]
        place_macro -macro_name $name -location [list $x $bottom] -orientation $orientation
        incr index
    }
    puts [format "floorplan: %d banks at y %.2f, channels %.2f um" [llength $names] $bottom $channel]
}

# Put the key banks on the north edge and the candidate banks halfway down the rest
set key_banks [banks_of fakeram_256x64]
set candidate_banks [banks_of fakeram7_256x32]
set bank_height [ord::dbu_to_microns [[[$block findInst [lindex $key_banks 0]] getMaster] getHeight]]
set logic_band [expr {($core_top - $core_bottom - 2 * $bank_height) / 2}]
place_bank_row $key_banks [expr {$core_top - $bank_height}] $core_left $core_right
place_bank_row $candidate_banks [expr {$core_bottom + $logic_band}] $core_left $core_right

# Place the pins on M5 along the south edge, west to east as Penobscot-TSI interface (Pin order) lists them
set pin_order {
    key_write key_pair broadcast_data
    command_valid command_code command_count command_pivot_low command_pivot_high command_bucket command_final
    drain_ready core_clk core_rst_n scan_en scan_in
    result_valid result_kind result_data drain_valid drain_mask drain_offset stall scan_out
}
set pins {}
foreach port $pin_order {
    set bits [lmap bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name ne $port && ![string match "$port\\\[*\\\]" $name]} continue
        set name
    }]
    lappend pins {*}[lsort -dictionary $bits]
}
set unplaced [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $pins} continue
    set name
}]
if {[llength $unplaced]} {
    error "floorplan: ports missing from the pin order: $unplaced"
}
set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {8 * $track_pitch}]
set first_pin [expr {$track_offset + $track_pitch * round(($width - [llength $pins] * $pin_pitch) / 2 / $track_pitch)}]
set pin_length 0.240
set index 0
foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list [expr {$first_pin + $index * $pin_pitch}] [expr {$pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    incr index
}

# Insert well taps, keeping a halo around the banks
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0

source $::env(ROOT)/flow/slice/pdn.tcl
source $::env(ROOT)/flow/common/scan_swap.tcl

# Save the stage
set folder $::env(SLICE_BUILD)
report_design_area
report_stage floorplan $folder/reports
write_db $folder/floorplan.odb
write_def $folder/floorplan.def
write_verilog $folder/floorplan.v
