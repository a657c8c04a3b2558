# Indexer scan shift constraints

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test controls
# Hold scan_en and test_mode high for shifting. The reset synchronizers are
# then bypassed by the raw resets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# The same buffer on each input and the same 4 fF on each output as in the
# functional mode.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set apb_side [at_mean_arrival apb_clk]

# Core clock ports
# The tester drives and samples every port at 40% of the shift period.
set core_in [get_ports {query_valid query_vector[*] query_k[*] query_head[*] key_valid key_data[*] key_address[*] index_ready}]
set core_out [get_ports {query_ready key_ready index_valid index_data[*] index_count[*] index_last index_head[*]}]
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_side -max 4000 $core_in
set_input_delay {*}$core_side -min 0 $core_in
set_output_delay {*}$core_side -max 4000 $core_out
set_output_delay {*}$core_side -min 0 $core_out

# APB clock ports
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[17]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[17]}]
set_input_delay {*}$apb_side -max 4000 $apb_in
set_input_delay {*}$apb_side -min 0 $apb_in
set_output_delay {*}$apb_side -max 4000 $apb_out
set_output_delay {*}$apb_side -min 0 $apb_out

# Clock domain crossings
# No chain crosses between the clocks. The functional crossings keep the bound
# and the dropped hold check that they have in the functional mode.
set_max_delay 889 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Asynchronous resets
# The resets stay still while the chains shift and reach the synchronizers
# through the bypass. Bound them up to the registers as in the functional mode.
# The gates that force ready and valid low stay untimed in this mode, because
# a bound to those outputs would count from the tester's 4,000 ps strobe.
set_max_delay 889 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
