# Slice functional constraints

# core_clk
set period 889
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Functional mode
# scan_en is low in this mode. The shift mode times the scan paths, and the flow repairs their hold in a pass of
# its own.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Each input is driven by a repeater of the top, so a mid-size buffer stands in for it. Views for the top
# are written without it (slice_views set), because the timing model would add the clock driver to every arc.
if {![info exists ::slice_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Each output sees the top's first repeater and up to 50 um of wire ahead of it.
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their cells take 10% each way.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# Port budgets
# Every port has a register behind it at the south edge. Half of the period is left outside the slice for the
# top's broadcast register and the wire up to the far row. Minimum delays are 0 because the nearest slice sits
# right at the strip.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inside_share 0.5

# Reset and commands
set command_inputs [get_ports {core_rst_n command_* broadcast_data[*]}]
set_input_delay {*}$outside -max [expr {$inside_share * $period}] $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs

# Key writes
set key_inputs [get_ports {key_write key_pair[*]}]
set_input_delay {*}$outside -max [expr {$inside_share * $period}] $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs

# Results
# The top's decision logic sits behind result_valid, so the outside share is
# 610 ps here. The plan derives it from the first flat run.
set result_outputs [get_ports {result_*}]
set_output_delay {*}$outside -max 610 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Drain
set drain_outputs [get_ports {drain_valid drain_mask[*] drain_offset[*] stall}]
set_input_delay {*}$outside -max [expr {$inside_share * $period}] [get_ports drain_ready]
set_input_delay {*}$outside -min 0 [get_ports drain_ready]
set_output_delay {*}$outside -max [expr {$inside_share * $period}] $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs

# Scan chains
set_input_delay {*}$outside -max [expr {$inside_share * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$inside_share * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
