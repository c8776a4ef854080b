source /opt/signoff/sdc.tcl

# clocks
set core_period 943
set sample_period 3125
set tck_period 20000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# memory BIST: scan off
set_case_analysis 0 [get_ports test_mode]
# memory BIST: scan enable low
set_case_analysis 0 [get_ports scan_en]

# Memory BIST: the BIST select register holds 1, so the controllers' side of
# every SRAM multiplexer is timed. The flop may have an inverting output, so
# the value follows its output pin.
foreach pin [get_pins -of_objects [get_cells -hierarchical *select_register*] -filter "direction == output"] {
  set inverted [string match QN [get_property $pin lib_pin_name]]
  # BIST select register high, on its true or inverted output
  set_case_analysis [expr {$inverted ? 0 : 1}] $pin
}

# Partition outputs tied low in every mode, to which the partition's timing
# view gives no arc: read data bits above every partition register, the
# event's reserved bits 41:40 and the top bit of its kind. Case analysis makes
# the boundary registers behind them constant instead of untimed.
set_case_analysis 0 [get_pins {u_segment*/cfg_rdata[27] u_segment*/cfg_rdata[29] u_segment*/cfg_rdata[31] u_segment*/evt_data[40] u_segment*/evt_data[41] u_segment*/evt_data[47]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their arcs get twice the cell derate
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set sample_outside [at_mean_arrival sample_clk]
set tck_outside [at_mean_arrival tck]

# sample input
set sample_inputs [get_ports {sample_valid sample_i* sample_q*}]
set_input_delay {*}$sample_outside -max 1250 $sample_inputs
set_input_delay {*}$sample_outside -min 0 $sample_inputs

# MAC links and busy bitmap
set mac_inputs [get_ports {mac_in_valid mac_in_data* mac_out_ready}]
set_input_delay {*}$core_outside -max 470 $mac_inputs
set_input_delay {*}$core_outside -min 0 $mac_inputs
set mac_outputs [get_ports {mac_in_ready mac_out_valid mac_out_data* mac_busy*}]
set_output_delay {*}$core_outside -max 470 $mac_outputs
set_output_delay {*}$core_outside -min 0 $mac_outputs

# TAP
set_input_delay {*}$tck_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -clock_fall -max 10000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports {tdo tdo_en}]

# scan, 40% of the core period
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Each crossing goes through a two-flop synchronizer or, for the FIFO words
# and the BIST fail bits, is read only once a synchronized pointer or done
# says it is stable. One core period bounds every crossing, so that the bits
# of a Gray pointer reach their synchronizer within one cycle of each other.
# The scan links between the trees (the sample lockup latches into partition 3
# and the core lockup latch into a sample flop) carry data only in shift, and
# take the same bound here.
set crossing_bound $core_period

# sample FIFO: write pointer, words and drop count into the core domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
# sample FIFO: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
# sample FIFO: read pointer and the reader's running flag into the sample domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
# sample FIFO: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# TAP: BIST enable level into the core domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# TAP: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# TAP: BIST done, its fail bits and the core reset copy into the TCK domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# TAP: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# resets: asynchronous assertion into the reset synchronizers of every domain
set reset_inputs [get_ports {core_rst_n sample_rst_n trst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# resets: the synchronizers release them, so no removal check at the port
set_false_path -hold -from $reset_inputs

# Outside shift, scan_out carries only the last bit of each chain, which the
# tester reads only while shifting, so it is not timed in this mode.
set_false_path -to [get_ports scan_out*]

# Setup from the core lockup latches into a partition's scan_in is left to the
# shift mode. The port reaches only the scan input of its segment's first flop
# (scan_only_links of the chain check), and scan_en is held low above, so
# nothing it carries is captured here. The latch would get half a core period,
# since it passes the bit at the falling edge. The pin ends the path in the
# partition's view, and a search from a clock finds no path through the pin
# that ends it, so the pin is named with -to.
set_false_path -setup -from [get_clocks core_clk] -to [get_pins u_segment*/scan_in*]

# scan_in into the sample flops reaches only their scan inputs (scan_only_links)
# and carries data only in shift, where it is timed at 10 ns. Its input delay
# counts from the core tree's mean arrival, which the crossing bound does not
# credit, so the shift period bounds this link instead of one core period.
set shift_period 10000
# scan link from scan_in into the sample flops
set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks sample_clk]
