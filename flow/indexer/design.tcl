# Indexer design settings

# Constraints and wire models
with_output_to_variable sdc_log {read_sdc $::env(INDEXER_SDC)}
puts -nonewline $sdc_log
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)

# Give M8 and M9 the extraction rules' resistance, because the kit leaves
# them at zero and the grid analysis stops on that.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7
flow_hook constraints
