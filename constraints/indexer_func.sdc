# Indexer functional constraints

# Clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test controls
# Hold scan_en and test_mode low, so that the scan muxes select functional data
# and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# No driver or load is specified for the ports. Every input is taken as driven
# by a mid-size buffer, and every output as loaded by the attention core's
# register input (one such buffer) behind about 20 um of wire, 4 fF in all.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set apb_side [at_mean_arrival apb_clk]

# Query interface
set query_in [get_ports {query_valid query_vector[*] query_k[*] query_head[*]}]
set_input_delay {*}$core_side -max 355 $query_in
set_input_delay {*}$core_side -min 0 $query_in
set_output_delay {*}$core_side -max 355 [get_ports query_ready]
set_output_delay {*}$core_side -min 0 [get_ports query_ready]

# Key-sketch writes
set key_in [get_ports {key_valid key_data[*] key_address[*]}]
set_input_delay {*}$core_side -max 400 $key_in
set_input_delay {*}$core_side -min 0 $key_in
set_output_delay {*}$core_side -max 400 [get_ports key_ready]
set_output_delay {*}$core_side -min 0 [get_ports key_ready]

# Selected indices
set index_out [get_ports {index_valid index_data[*] index_count[*] index_last index_head[*]}]
set_output_delay {*}$core_side -max 355 $index_out
set_output_delay {*}$core_side -min 0 $index_out
set_input_delay {*}$core_side -max 355 [get_ports index_ready]
set_input_delay {*}$core_side -min 0 [get_ports index_ready]

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 4000 $apb_in
set_input_delay {*}$apb_side -min 0 $apb_in
set_output_delay {*}$apb_side -max 4000 $apb_out
set_output_delay {*}$apb_side -min 0 $apb_out

# Scan ports
# Chains 0 to 16 shift on core_clk and chain 17 on apb_clk.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend scan_core_in [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_side -max 444 $scan_core_in
set_input_delay {*}$core_side -min 0 $scan_core_in
set_output_delay {*}$core_side -max 444 $scan_core_out
set_output_delay {*}$core_side -min 0 $scan_core_out
set_input_delay {*}$apb_side -max 4000 [get_ports {scan_in[17]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb_side -max 4000 [get_ports {scan_out[17]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[17]}]

# Scan paths without setup
# With scan_en low no scan flop takes its scan input, and scan_out is read only
# while shifting. Drop the setup check on these ports in this mode and keep the
# hold check. The shift mode times them in full.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Clock domain crossings
# Every path between the two clocks ends in a toggle synchronizer or in held
# data that a synchronized toggle qualifies. Bound each to one core_clk period,
# so that held data settles before its toggle is seen, and drop the hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Asynchronous resets
# The raw resets feed only the reset synchronizers of both domains and the
# gates that force ready and valid low. Bound them like a crossing.
set_max_delay 889 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
