# Indexer outline for the attention core

source $::env(ROOT)/flow/common/setup.tcl
read_lef $::env(SLICE_LEF)
read_db $::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_INDEXER)/tsi_indexer.lef
