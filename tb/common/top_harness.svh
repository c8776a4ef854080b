// nominal clocks of the func and bist modes, and the minimum reset lengths
localparam real CORE_PERIOD = 0.943;
localparam real SAMPLE_PERIOD = 3.125;
localparam real TCK_PERIOD = 20.0;
localparam real CORE_RESET_NS = 4.0 * SAMPLE_PERIOD + 4.0 * CORE_PERIOD;
localparam real SAMPLE_RESET_NS = 4.0 * SAMPLE_PERIOD + 4.0 * CORE_PERIOD;
localparam real TAP_RESET_NS = TCK_PERIOD;

reg sample_clk = 1'b0;
reg sample_rst_n;
reg sample_valid;
reg [11:0] sample_i;
reg [11:0] sample_q;
reg core_clk = 1'b0;
reg core_rst_n;
reg mac_in_valid;
reg [63:0] mac_in_data;
wire mac_in_ready;
wire mac_out_valid;
wire [63:0] mac_out_data;
reg mac_out_ready;
wire [15:0] mac_busy;
reg tck = 1'b0;
reg tms;
reg tdi;
wire tdo;
wire tdo_en;
reg trst_n;
reg test_mode = 1'b0;
reg scan_en = 1'b0;
reg [31:0] scan_in = 32'd0;
wire [31:0] scan_out;

cca_top dut (
  .sample_clk(sample_clk),
  .sample_rst_n(sample_rst_n),
  .sample_valid(sample_valid),
  .sample_i(sample_i),
  .sample_q(sample_q),
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .mac_in_valid(mac_in_valid),
  .mac_in_data(mac_in_data),
  .mac_in_ready(mac_in_ready),
  .mac_out_valid(mac_out_valid),
  .mac_out_data(mac_out_data),
  .mac_out_ready(mac_out_ready),
  .mac_busy(mac_busy),
  .tck(tck),
  .tms(tms),
  .tdi(tdi),
  .tdo(tdo),
  .tdo_en(tdo_en),
  .trst_n(trst_n),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out)
);

// sample and tck clocks, with no edge in common with core_clk or each other
initial begin
  #0.37;
  forever #(SAMPLE_PERIOD / 2.0) sample_clk = !sample_clk;
end

initial begin
  #1.9;
  forever #(TCK_PERIOD / 2.0) tck = !tck;
end
