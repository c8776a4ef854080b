source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name sample_clk -period 3125 [get_ports sample_clk]
create_clock -name tck -period 20000 [get_ports tck]
set core_period 943

# The shift clocks ride on the same ports, so that one session repairs hold
# between the core and sample trees as the tester runs them, at 10 ns
# together, and also the mission paths. The tree builder stops on a port
# with two clocks (CTS-0114), so they appear only once the tree is built.
set shift_clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$shift_clocks} {
  create_clock -name core_shift -period 10000 -add [get_ports core_clk]
  create_clock -name sample_shift -period 10000 -add [get_ports sample_clk]
  # a port carries its mission clock or its shift clock, never both
  set_clock_groups -physically_exclusive -group {core_clk sample_clk} -group {core_shift sample_shift}
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

if {$shift_clocks} {
  # shift timing of the scan ports, beside their mission budgets
  set shift_outside [at_mean_arrival core_shift]
  set_input_delay {*}$shift_outside -max 4000 -add_delay $scan_inputs
  set_input_delay {*}$shift_outside -min 0 -add_delay $scan_inputs
  set_output_delay {*}$shift_outside -max 4000 -add_delay [get_ports scan_out*]
  set_output_delay {*}$shift_outside -min 0 -add_delay [get_ports scan_out*]

  # TCK against the shift clocks, bounded like the mission ones
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_shift]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks core_shift]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_shift] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks core_shift] -to [get_clocks tck]
}

# test_mode, scan_en and the BIST select are left free here, so that
# placement and repair see the scan, BIST and mission paths in one session.
# The test controls settle over several shift periods before a capture and
# never switch in mission mode: give them ten core periods.
set_multicycle_path 10 -setup -from [get_ports {test_mode scan_en}]
set_multicycle_path 9 -hold -from [get_ports {test_mode scan_en}]
# the same bound into the sample flops, where the crossing bound would
# otherwise take the test controls to one core period
set_max_delay [expr {10 * $core_period}] -from [get_ports {test_mode scan_en}] -to [get_clocks sample_clk]

# A partition's scan_in reaches only the scan input of its first flop, and
# its scan_out leaves a lockup latch, so these paths carry data only while
# scan_en is high, which is in shift alone. The shift clocks time their
# setup; at the mission period they would take half a period through the
# latch. A chain that ends its top share in the sample domain enters the
# partition from a latch on sample_clk.
set_false_path -setup -from [get_clocks {core_clk sample_clk}] -through [get_pins u_segment*/scan_in*]
set_false_path -setup -from [get_clocks core_clk] -through [get_pins u_segment*/scan_out*]
# The same holds for scan_in into the sample flops, which otherwise takes the
# crossing bound. The sample_shift clock times it.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks sample_clk]

# scan_out is read only while shifting, ten core periods apart, and leaves a
# lockup latch that passes it half a period after the last flop
set_multicycle_path 10 -setup -to [get_ports scan_out*]
set_multicycle_path 9 -hold -to [get_ports scan_out*]
