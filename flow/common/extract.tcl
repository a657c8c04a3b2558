# Extraction of a routed layout with the kit's rules and via resistances
#
# The router's own extractor takes every resistance from the rules file, which
# holds none for the vias, so it prices each via at zero. Clock branches that
# climb to M7 and back then read 2 to 3 ps early, slice by slice, against an
# extraction that counts the vias. This step reads the layout as DEF and
# extracts it with the kit's rules and the via resistances of the kit's wire
# model file, and its SPEF serves the layout's timing from here on.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRACT_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers the kit's via resistance
# The wire model file gives kilo-ohms, as the timer reads it; the layers take ohms.
set channel [open $::env(KIT_RC)]
set text [read $channel]
close $channel
set count 0
foreach {line layer value} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
        error "extract: no layer $layer in the technology"
    }
    $cut setResistance [expr {$value * 1000.0}]
    incr count
}
if {$count == 0} {
    error "extract: no via resistance in $::env(KIT_RC)"
}
puts "extract: $count cut layers take the kit's via resistance"

# One model of the rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: done"
