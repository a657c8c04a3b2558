# Synthesis of an ECO cone on spare cells

lassign $argv cone_file sdc_file out_file
puts "eco_synth: $cone_file onto [join $::env(SYNTH_CELLS)]"

# Read the slow corner and bar every cell but the spares' masters
# Tie cells stay free for constants, which the patch step takes from the spares' tie nets and spare inverters.
foreach library $::env(LIBS_SLOW) {
    read_liberty $library
}
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $::env(SYNTH_CELLS) && ![string match TIE* $name]} {
        lappend barred $name
    }
}
set_dont_use $barred
set_thread_count $::env(SYNTH_THREADS)

# Build the cone, keeping its registers under their names
set_design_rules -same_polarity
read_rtl -top eco_cone $cone_file
set_register_policy keep
set_keep_registers
read_sdc $sdc_file
synthesize

write_netlist $out_file
report_cell_usage -flat
