// Port budgets count from the mean clock arrival at the registers, so the
// tester works on a copy of core_clk delayed by that arrival. It drives
// 200 ps after its edge, inside the 470 ps input budget, and samples 230 ps
// before the next edge, after the 470 ps output budget has passed.
localparam real TESTER_DRIVE_NS = 0.2;
localparam real TESTER_SAMPLE_NS = CORE_PERIOD - 0.23;

real arrival;
initial begin
  if (!$value$plusargs("clock_arrival_ns=%f", arrival))
    arrival = 0.0;
end

reg tester_clk = 1'b0;
always @(core_clk)
  tester_clk <= #(arrival) core_clk;
