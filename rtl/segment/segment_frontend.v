module segment_frontend (
  input clk,
  input rst_n,
  input in_valid,
  input [11:0] in_i,
  input [11:0] in_q,
  input [23:0] nco_step,
  output sub_valid,
  output [1:0] sub_index,
  output [11:0] sub_i,
  output [11:0] sub_q,
  output bank0_ce,
  output bank0_we,
  output [5:0] bank0_addr,
  output [27:0] bank0_wdata,
  input [27:0] bank0_rdata,
  output bank1_ce,
  output bank1_we,
  output [5:0] bank1_addr,
  output [27:0] bank1_wdata,
  input [27:0] bank1_rdata
);

  wire mixed_valid;
  wire signed [12:0] mixed_i;
  wire signed [12:0] mixed_q;

  nco_mixer u_nco_mixer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .nco_step(nco_step),
    .out_valid(mixed_valid),
    .out_i(mixed_i),
    .out_q(mixed_q)
  );

  wire hb1_valid;
  wire signed [13:0] hb1_i;
  wire signed [13:0] hb1_q;

  halfband_hb1 u_hb1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(mixed_valid),
    .in_i(mixed_i),
    .in_q(mixed_q),
    .out_valid(hb1_valid),
    .out_i(hb1_i),
    .out_q(hb1_q)
  );

  wire hb2_valid;
  wire signed [13:0] hb2_lower_i;
  wire signed [13:0] hb2_lower_q;
  wire signed [13:0] hb2_upper_i;
  wire signed [13:0] hb2_upper_q;

  // HB2: the plus rotation gives the lower half, the minus the upper
  halfband_fs8 #(
    .STREAMS(1),
    .TAP0(18'sd1506),
    .TAP2(-18'sd8033),
    .TAP4(18'sd39360)
  ) u_hb2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(hb1_valid),
    .in0_i(hb1_i),
    .in0_q(hb1_q),
    .in1_i(14'sd0),
    .in1_q(14'sd0),
    .out_valid(hb2_valid),
    .out_stream(),
    .plus_i(hb2_lower_i),
    .plus_q(hb2_lower_q),
    .minus_i(hb2_upper_i),
    .minus_q(hb2_upper_q)
  );

  wire hb3_valid;
  wire hb3_upper;
  wire signed [13:0] hb3_plus_i;
  wire signed [13:0] hb3_plus_q;
  wire signed [13:0] hb3_minus_i;
  wire signed [13:0] hb3_minus_q;

  // HB3: plus gives subchannel 0 or 2, minus 1 or 3
  halfband_fs8 #(
    .STREAMS(2),
    .TAP0(18'sd1304),
    .TAP2(-18'sd7679),
    .TAP4(18'sd39168)
  ) u_hb3 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(hb2_valid),
    .in0_i(hb2_lower_i),
    .in0_q(hb2_lower_q),
    .in1_i(hb2_upper_i),
    .in1_q(hb2_upper_q),
    .out_valid(hb3_valid),
    .out_stream(hb3_upper),
    .plus_i(hb3_plus_i),
    .plus_q(hb3_plus_q),
    .minus_i(hb3_minus_i),
    .minus_q(hb3_minus_q)
  );

  hb4_engine u_hb4 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(hb3_valid),
    .in_upper(hb3_upper),
    .in_plus_i(hb3_plus_i),
    .in_plus_q(hb3_plus_q),
    .in_minus_i(hb3_minus_i),
    .in_minus_q(hb3_minus_q),
    .sub_valid(sub_valid),
    .sub_index(sub_index),
    .sub_i(sub_i),
    .sub_q(sub_q),
    .bank0_ce(bank0_ce),
    .bank0_we(bank0_we),
    .bank0_addr(bank0_addr),
    .bank0_wdata(bank0_wdata),
    .bank0_rdata(bank0_rdata),
    .bank1_ce(bank1_ce),
    .bank1_we(bank1_we),
    .bank1_addr(bank1_addr),
    .bank1_wdata(bank1_wdata),
    .bank1_rdata(bank1_rdata)
  );

endmodule
