# Indexer session setup

source $::env(ROOT)/flow/common/setup.tcl
set results $::env(INDEXER_RESULTS)
file mkdir $results/reports
set_thread_count 4

# Read the slice's views
read_lef $::env(SLICE_LEF)
foreach corner $flow_corners {
  read_liberty -corner $corner $::env(SLICE_LIB_[string toupper $corner])
}
