`timescale 1ns/1ps

module tb_xreset;

  `include "top_harness.svh"
  `include "unknown.svh"

  // Each sequence runs past the partitions' settling time (16 us at the line
  // rate), after which detection rests on SRAM history that started unknown.
  localparam real SETTLED_NS = 16500.0;

  // core clock
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  `include "xreset_top.svh"

  // MAC side on the falling edge of core_clk
  always @(negedge core_clk)
    drive_mac;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && mac_in_valid === 1'b1 && mac_in_ready === 1'b1) begin
      requests_left <= requests_left - 1;
      requests_taken <= requests_taken + 1;
    end
    if (core_rst_n === 1'b1 && mac_out_valid === 1'b1 && mac_out_ready === 1'b1)
      reports_taken <= reports_taken + 1;
  end

  // core outputs mid-cycle
  always @(negedge core_clk)
    judge_core_outputs;

  initial begin
    if (!$value$plusargs("reset=%s", sequence_name))
      sequence_name = "all";
    run_sequence("tb_xreset", 1000.0, SETTLED_NS, 2000.0);
  end

endmodule
