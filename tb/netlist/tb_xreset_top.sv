`timescale 1ns/1ps

module tb_xreset_top;

  // The gate-level run stops well short of the partitions' settling time
  // (16 us at the line rate), because Icarus takes several minutes a
  // microsecond here. +settled_ns sets how long traffic runs after the reset.
  real settled_ns;

  initial begin
    if (!$value$plusargs("settled_ns=%f", settled_ns))
      settled_ns = 500.0;
  end

  `include "top_harness.svh"
  `include "unknown.svh"
  `include "gate_level.svh"
  `include "tester_clock.svh"
  `include "xreset_top.svh"

  // MAC side
  always @(posedge tester_clk) begin
    #(TESTER_DRIVE_NS);
    drive_mac;
  end

  always @(posedge tester_clk) begin
    #(TESTER_SAMPLE_NS);
    if (core_rst_n === 1'b1 && mac_in_valid === 1'b1 && mac_in_ready === 1'b1) begin
      requests_left = requests_left - 1;
      requests_taken = requests_taken + 1;
    end
    if (core_rst_n === 1'b1 && mac_out_valid === 1'b1 && mac_out_ready === 1'b1)
      reports_taken = reports_taken + 1;
  end

  // core outputs before the next edge of the MAC side
  always @(posedge tester_clk) begin
    #(TESTER_SAMPLE_NS);
    judge_core_outputs;
  end

  initial begin
    if (!$value$plusargs("reset=%s", sequence_name))
      sequence_name = "all";
    $display("tb_xreset_top %0s: settled %0.0f ns, clock arrival %0.3f ns", sequence_name, settled_ns, arrival);
    run_sequence("tb_xreset_top", 200.0, settled_ns, 500.0);
  end

endmodule
