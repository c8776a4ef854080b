// cca_segment and its ports; the including module declares the clock and test
// inputs first, with its own start values
reg rst_n;
reg in_valid;
reg [11:0] in_i;
reg [11:0] in_q;
reg cfg_valid;
reg cfg_write;
reg [7:0] cfg_addr;
reg [31:0] cfg_wdata;
wire [31:0] cfg_rdata;
wire cfg_rvalid;
wire evt_valid;
wire [47:0] evt_data;
reg [3:0] floor_hold;
wire sub_valid;
wire [1:0] sub_index;
wire [11:0] sub_i;
wire [11:0] sub_q;
reg bist_mode;
reg bist_start;
wire bist_done;
wire [3:0] bist_fail;
wire [7:0] scan_out;

cca_segment dut (
  .core_clk(core_clk),
  .rst_n(rst_n),
  .in_valid(in_valid),
  .in_i(in_i),
  .in_q(in_q),
  .cfg_valid(cfg_valid),
  .cfg_write(cfg_write),
  .cfg_addr(cfg_addr),
  .cfg_wdata(cfg_wdata),
  .cfg_rdata(cfg_rdata),
  .cfg_rvalid(cfg_rvalid),
  .evt_valid(evt_valid),
  .evt_data(evt_data),
  .floor_hold(floor_hold),
  .sub_valid(sub_valid),
  .sub_index(sub_index),
  .sub_i(sub_i),
  .sub_q(sub_q),
  .bist_mode(bist_mode),
  .bist_start(bist_start),
  .bist_done(bist_done),
  .bist_fail(bist_fail),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out)
);
