// cca_top and its ports; the including module declares the clocks and test
// inputs first, with its own start values
reg sample_rst_n;
reg sample_valid;
reg [11:0] sample_i;
reg [11:0] sample_q;
reg core_rst_n;
reg mac_in_valid;
reg [63:0] mac_in_data;
wire mac_in_ready;
wire mac_out_valid;
wire [63:0] mac_out_data;
reg mac_out_ready;
wire [15:0] mac_busy;
reg tms;
reg tdi;
wire tdo;
wire tdo_en;
reg trst_n;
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
