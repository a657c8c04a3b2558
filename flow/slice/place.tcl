# Slice placement

source $::env(ROOT)/flow/common/setup.tcl
set folder $::env(SLICE_BUILD)
read_db $folder/floorplan.odb
source $::env(ROOT)/flow/common/constraints.tcl

# Place globally, with timing and routability
set_routing_layers -signal M2-M6 -clock M2-M6
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Add the spare modules beside the logic, and keep repair off them
# A square of 36 um holds a module when it has 100 cells or more, and every cell must lie within 44 um of a
# module, which leaves 6 um of the 50 um limit to legalization.
source $::env(ROOT)/flow/common/spares.tcl
add_spares 36 100 44 [[[ord::get_db_block] findBTerm core_clk] getNet]
hold_spares 0

# Repair drive and slew, then estimate what setup repair can reach
# scan_en is held low by case analysis, which keeps it out of the repair, so the hook builds its tree.
estimate_parasitics -placement
repair_design
flow_hook held_ports

# Keep setup repair to sizes and buffers, so that the SLVT share stays well under its cap of 25%.
repair_timing -setup -skip_vt_swap
detailed_placement
optimize_mirroring
check_placement

# Save the stage
estimate_parasitics -placement
report_stage place $folder/reports
write_db $folder/place.odb
write_def $folder/place.def
write_verilog $folder/place.v
