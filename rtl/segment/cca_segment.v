module cca_segment #(
  parameter CORR_TAPS = 8
) (
  input core_clk,
  input rst_n,
  input in_valid,
  input [11:0] in_i,
  input [11:0] in_q,
  input cfg_valid,
  input cfg_write,
  input [7:0] cfg_addr,
  input [31:0] cfg_wdata,
  output [31:0] cfg_rdata,
  output cfg_rvalid,
  output evt_valid,
  output [47:0] evt_data,
  input [3:0] floor_hold,
  output sub_valid,
  output [1:0] sub_index,
  output [11:0] sub_i,
  output [11:0] sub_q,
  input bist_mode,
  input bist_start,
  output bist_done,
  output [3:0] bist_fail,
  input test_mode,
  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  wire clk = core_clk;

  // BIST hookup and the functional reset
  wire bist_select;
  wire function_reset_n;
  wire bist_bank0_ce;
  wire bist_bank0_we;
  wire [5:0] bist_bank0_addr;
  wire [27:0] bist_bank0_wdata;
  wire bist_bank1_ce;
  wire bist_bank1_we;
  wire [5:0] bist_bank1_addr;
  wire [27:0] bist_bank1_wdata;
  wire bist_history_ce;
  wire bist_history_we;
  wire [6:0] bist_history_addr;
  wire [63:0] bist_history_wdata;
  wire bist_metric_ce;
  wire bist_metric_we;
  wire [7:0] bist_metric_addr;
  wire [63:0] bist_metric_wdata;
  wire [27:0] bank0_rdata;
  wire [27:0] bank1_rdata;
  wire [63:0] history_rdata;
  wire [63:0] metric_rdata;

  segment_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_select(bist_select),
    .function_reset_n(function_reset_n),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bank0_ce(bist_bank0_ce),
    .bank0_we(bist_bank0_we),
    .bank0_addr(bist_bank0_addr),
    .bank0_wdata(bist_bank0_wdata),
    .bank0_rdata(bank0_rdata),
    .bank1_ce(bist_bank1_ce),
    .bank1_we(bist_bank1_we),
    .bank1_addr(bist_bank1_addr),
    .bank1_wdata(bist_bank1_wdata),
    .bank1_rdata(bank1_rdata),
    .history_ce(bist_history_ce),
    .history_we(bist_history_we),
    .history_addr(bist_history_addr),
    .history_wdata(bist_history_wdata),
    .history_rdata(history_rdata),
    .metric_ce(bist_metric_ce),
    .metric_we(bist_metric_we),
    .metric_addr(bist_metric_addr),
    .metric_wdata(bist_metric_wdata),
    .metric_rdata(metric_rdata)
  );

  // registers
  wire [23:0] nco_step;
  wire [3:0] sub_enable;
  wire pd_enable;
  wire ed_enable;
  wire [8:0] ed_offset;
  wire [7:0] ed_hyst;
  wire [7:0] pd_offset;
  wire [8:0] stf_norm;
  wire [2:0] stf_run;
  wire [8:0] ltf_norm;
  wire [8:0] ltf_window;
  wire [7:0] end_drop;
  wire [7:0] end_margin;
  wire [3:0] floor_rise;
  wire [7:0] settle;
  wire [12:0] hold_limit;
  wire [15:0] sample_index;
  wire [3:0] detecting;
  wire [3:0] energy;
  wire [3:0] searching;
  wire settled;
  wire warm;
  wire [35:0] floors;
  wire [15:0] shifts;

  segment_registers u_registers (
    .clk(clk),
    .rst_n(function_reset_n),
    .request_block(bist_mode & ~test_mode),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_rvalid(cfg_rvalid),
    .sample_index(sample_index),
    .detecting(detecting),
    .energy(energy),
    .searching(searching),
    .settled(settled),
    .warm(warm),
    .floors(floors),
    .shifts(shifts),
    .evt_valid(evt_valid),
    .evt_kind(evt_data[47:44]),
    .nco_step(nco_step),
    .sub_enable(sub_enable),
    .pd_enable(pd_enable),
    .ed_enable(ed_enable),
    .ed_offset(ed_offset),
    .ed_hyst(ed_hyst),
    .pd_offset(pd_offset),
    .stf_norm(stf_norm),
    .stf_run(stf_run),
    .ltf_norm(ltf_norm),
    .ltf_window(ltf_window),
    .end_drop(end_drop),
    .end_margin(end_margin),
    .floor_rise(floor_rise),
    .settle(settle),
    .hold_limit(hold_limit)
  );

  // front end: NCO and halfband cascade
  wire bank0_ce;
  wire bank0_we;
  wire [5:0] bank0_addr;
  wire [27:0] bank0_wdata;
  wire bank1_ce;
  wire bank1_we;
  wire [5:0] bank1_addr;
  wire [27:0] bank1_wdata;

  segment_frontend u_frontend (
    .clk(clk),
    .rst_n(function_reset_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .nco_step(nco_step),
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

  // back end: quantizer to events
  wire history_ce;
  wire history_we;
  wire [6:0] history_addr;
  wire [63:0] history_wdata;
  wire metric_ce;
  wire metric_we;
  wire [7:0] metric_addr;
  wire [63:0] metric_wdata;

  segment_backend #(
    .CORR_TAPS(CORR_TAPS)
  ) u_backend (
    .clk(clk),
    .rst_n(function_reset_n),
    .test_mode(test_mode),
    .sub_valid(sub_valid),
    .sub_index(sub_index),
    .sub_i(sub_i),
    .sub_q(sub_q),
    .floor_hold(floor_hold),
    .sub_enable(sub_enable),
    .pd_enable(pd_enable),
    .ed_enable(ed_enable),
    .ed_offset(ed_offset),
    .ed_hyst(ed_hyst),
    .pd_offset(pd_offset),
    .stf_norm(stf_norm),
    .stf_run(stf_run),
    .ltf_norm(ltf_norm),
    .ltf_window(ltf_window),
    .end_drop(end_drop),
    .end_margin(end_margin),
    .floor_rise(floor_rise),
    .settle(settle),
    .hold_limit(hold_limit),
    .sample_index(sample_index),
    .detecting(detecting),
    .energy(energy),
    .searching(searching),
    .settled(settled),
    .warm(warm),
    .floors(floors),
    .shifts(shifts),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .history_ce(history_ce),
    .history_we(history_we),
    .history_addr(history_addr),
    .history_wdata(history_wdata),
    .history_rdata(history_rdata),
    .metric_ce(metric_ce),
    .metric_we(metric_we),
    .metric_addr(metric_addr),
    .metric_wdata(metric_wdata),
    .metric_rdata(metric_rdata)
  );

  // SRAMs
  sram_64x28 u_hb4_bank0 (
    .clk(clk),
    .bist_sel(bist_select),
    .ce(bank0_ce),
    .we(bank0_we),
    .addr(bank0_addr),
    .wdata(bank0_wdata),
    .bist_ce(bist_bank0_ce),
    .bist_we(bist_bank0_we),
    .bist_addr(bist_bank0_addr),
    .bist_wdata(bist_bank0_wdata),
    .rdata(bank0_rdata)
  );

  sram_64x28 u_hb4_bank1 (
    .clk(clk),
    .bist_sel(bist_select),
    .ce(bank1_ce),
    .we(bank1_we),
    .addr(bank1_addr),
    .wdata(bank1_wdata),
    .bist_ce(bist_bank1_ce),
    .bist_we(bist_bank1_we),
    .bist_addr(bist_bank1_addr),
    .bist_wdata(bist_bank1_wdata),
    .rdata(bank1_rdata)
  );

  sram_128x64 u_history (
    .clk(clk),
    .bist_sel(bist_select),
    .ce(history_ce),
    .we(history_we),
    .addr(history_addr),
    .wdata(history_wdata),
    .bist_ce(bist_history_ce),
    .bist_we(bist_history_we),
    .bist_addr(bist_history_addr),
    .bist_wdata(bist_history_wdata),
    .rdata(history_rdata)
  );

  sram_256x64 u_metric (
    .clk(clk),
    .bist_sel(bist_select),
    .ce(metric_ce),
    .we(metric_we),
    .addr(metric_addr),
    .wdata(metric_wdata),
    .bist_ce(bist_metric_ce),
    .bist_we(bist_metric_we),
    .bist_addr(bist_metric_addr),
    .bist_wdata(bist_metric_wdata),
    .rdata(metric_rdata)
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
