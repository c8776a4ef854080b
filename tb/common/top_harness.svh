// nominal clocks of the func and bist modes, and the minimum reset lengths
localparam real CORE_PERIOD = 0.943;
localparam real SAMPLE_PERIOD = 3.125;
localparam real TCK_PERIOD = 20.0;
localparam real CORE_RESET_NS = 4.0 * SAMPLE_PERIOD + 4.0 * CORE_PERIOD;
localparam real SAMPLE_RESET_NS = 4.0 * SAMPLE_PERIOD + 4.0 * CORE_PERIOD;
localparam real TAP_RESET_NS = TCK_PERIOD;

reg sample_clk = 1'b0;
reg core_clk = 1'b0;
reg tck = 1'b0;
reg test_mode = 1'b0;
reg scan_en = 1'b0;
reg [31:0] scan_in = 32'd0;
`include "top_ports.svh"

// sample and tck clocks, with no edge in common with core_clk or each other
initial begin
  #0.37;
  forever #(SAMPLE_PERIOD / 2.0) sample_clk = !sample_clk;
end

initial begin
  #1.9;
  forever #(TCK_PERIOD / 2.0) tck = !tck;
end
