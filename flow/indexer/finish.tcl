# Indexer finish

set here [file dirname [info script]]
source $here/setup.tcl
read_db $results/route.odb
set ::clock_tree_built 1
source $here/design.tcl
set_propagated_clock [all_clocks]

# Trim the slice clocks on the extracted routes
# The global routes' estimate leaves the top's tree about 25 ps later than the
# routed one, while the branches to the slices hardly move.
# The extractor does not annotate the timer, so its SPEF is read back.
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
source $here/clock_balance.tcl
trim_slice_thresholds

# Fill every gap in the rows, keeping the taps
# Decap cells fill the wide gaps, because plain fillers are one or half a site
# wide and would add several hundred thousand instances in the strip. Fillers
# of all three thresholds are offered, RVT for the clock gates.
set fillers {}
foreach threshold {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$threshold
  }
}
filler_placement $fillers
global_connect
check_placement

# Save the final database, layout and netlist before extraction
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Time the extracted layout at both corners, with scan_en held low
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_slice_clocks $results/reports/final_slices.txt
puts [exec cat $results/reports/final_slices.txt]
report_stage final $results/reports
set clock_report $results/reports/final_clock.rpt
file delete $clock_report
foreach corner [sta::corners] {
  report_clock_skew -corner [$corner name] -digits 1 >> $clock_report
  report_clock_latency -corner [$corner name] -digits 1 >> $clock_report
}
puts "finish: done"
