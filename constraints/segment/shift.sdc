source /opt/signoff/sdc.tcl

# core clock
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: test mode on, which also holds the gated BIST select low
set_case_analysis 1 [get_ports test_mode]
# scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their arcs get twice the cell derate
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# transition range that the top's tree delivers at the clock pin
set_input_transition -min 10 [get_ports core_clk]
set_input_transition -max 60 [get_ports core_clk]

# The top launches every input from a register beside the channel and takes
# every output into one, with up to 12 um of channel and 90 um of route
# between. That side gets 60% of the period, the partition the rest.
set outside [at_mean_arrival core_clk]
set input_budget [expr {0.6 * $core_period}]
set output_budget [expr {0.6 * $core_period}]

# reset
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# samples in
set sample_inputs [get_ports {in_valid in_i* in_q*}]
set_input_delay {*}$outside -max $input_budget $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs

# register bus
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max $input_budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set config_outputs [get_ports {cfg_rdata* cfg_rvalid}]
set_output_delay {*}$outside -max $output_budget $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# events out
set event_outputs [get_ports {evt_valid evt_data*}]
set_output_delay {*}$outside -max $output_budget $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# floor hold
set_input_delay {*}$outside -max $input_budget [get_ports floor_hold*]
set_input_delay {*}$outside -min 0 [get_ports floor_hold*]

# subchannel samples out
set sub_outputs [get_ports {sub_valid sub_index* sub_i* sub_q*}]
set_output_delay {*}$outside -max $output_budget $sub_outputs
set_output_delay {*}$outside -min 0 $sub_outputs

# memory BIST
set bist_inputs [get_ports {bist_mode bist_start}]
set_input_delay {*}$outside -max $input_budget $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set bist_outputs [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -max $output_budget $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# scan
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
# The lockup latch passes the last bit of a chain half a period after the
# edge, so scan_out keeps 60% of the period inside and leaves the top 40%.
set scan_output_budget [expr {0.4 * $core_period}]
set_output_delay {*}$outside -max $scan_output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
