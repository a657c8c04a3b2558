# Indexer timing on the extracted wires, with scan_en held low

set here [file dirname [info script]]
source $here/setup.tcl
read_db $results/final.odb
set ::clock_tree_built 1
source $here/design.tcl
set_propagated_clock [all_clocks]
read_spef $results/final.spef
source $here/clock_balance.tcl
report_slice_clocks $results/reports/final_slices.txt
puts [exec cat $results/reports/final_slices.txt]
report_stage final $results/reports
set clock_report $results/reports/final_clock.rpt
file delete $clock_report
foreach corner [sta::corners] {
  report_clock_skew -corner [$corner name] -digits 1 >> $clock_report
  report_clock_latency -corner [$corner name] -digits 1 >> $clock_report
}
puts "report: done"
