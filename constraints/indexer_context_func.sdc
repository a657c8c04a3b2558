# Indexer context, functional mode

# Find the indexer
# Set tsi_indexer_instance to the instance's path before reading this file
# where the design holds more than one indexer.
if {[info exists ::tsi_indexer_instance]} {
  set indexer [get_cells $::tsi_indexer_instance]
} else {
  set indexer [get_cells -hierarchical -filter "ref_name == tsi_indexer" *]
}
if {[llength $indexer] != 1} {
  error "indexer context: [llength $indexer] instances of tsi_indexer found, set tsi_indexer_instance to one"
}
set indexer [get_full_name $indexer]

# Test controls
# The timing views were written with scan_en and test_mode low, and hold only
# in that state.
set_case_analysis 0 [get_pins $indexer/scan_en]
set_case_analysis 0 [get_pins $indexer/test_mode]

# Scan outputs
# scan_out is read only while shifting. The views keep the clock-to-output
# arcs of the chains, so drop the setup check on them and keep the hold check.
set_false_path -setup -through [get_pins $indexer/scan_out[*]]

# Asynchronous resets
# The raw resets feed the reset synchronizers of both domains and the gates
# that force ready and valid low. Bound them like a crossing, without a hold
# check, whichever clock launches them.
set resets [get_pins [list $indexer/core_rst_n $indexer/apb_rst_n]]
set_max_delay 889 -ignore_clock_latency -through $resets
set_false_path -hold -through $resets
