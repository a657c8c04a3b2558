# Constraints, wires and barred cells

# Read the mode's constraints and the kit's wire values
read_sdc $::env(FLOW_SDC)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
flow_hook constraints
