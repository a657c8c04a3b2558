# Slice scan shift constraints

# core_clk at the shift rate
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift mode
# scan_en holds every scan flop on its scan input and keeps every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# The same top repeater and wire as in the functional mode.
if {![info exists ::slice_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their cells take 10% each way.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# Port budgets
# The same shares of the period as in the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inside_share 0.5

# Scan chains
set_input_delay {*}$outside -max [expr {$inside_share * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$inside_share * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They keep their budgets, so that no endpoint is left unconstrained in this mode.
set other_inputs [get_ports {core_rst_n command_* broadcast_data[*] key_write key_pair[*] drain_ready}]
set_input_delay {*}$outside -max [expr {$inside_share * $period}] $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set other_outputs [get_ports {result_* drain_valid drain_mask[*] drain_offset[*] stall}]
set_output_delay {*}$outside -max [expr {$inside_share * $period}] $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
