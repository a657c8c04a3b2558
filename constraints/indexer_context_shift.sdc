# Indexer context, scan shift mode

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
set_case_analysis 1 [get_pins $indexer/scan_en]
set_case_analysis 1 [get_pins $indexer/test_mode]

# Asynchronous resets
# The resets stay still while the chains shift. Bound them up to the indexer's
# registers as in the functional mode, without a hold check, and leave the
# gates that force ready and valid low untimed, as the indexer's own shift
# constraints do.
set resets [get_pins [list $indexer/core_rst_n $indexer/apb_rst_n]]
set_max_delay 889 -ignore_clock_latency -to $resets
set_false_path -hold -through $resets
set_false_path -through $resets -through [get_pins -of_objects $indexer -filter "direction == output"]
