module segment_backend #(
  parameter CORR_TAPS = 8
) (
  input clk,
  input rst_n,
  input test_mode,
  input sub_valid,
  input [1:0] sub_index,
  input [11:0] sub_i,
  input [11:0] sub_q,
  input [3:0] floor_hold,
  input [3:0] sub_enable,
  input pd_enable,
  input ed_enable,
  input [8:0] ed_offset,
  input [7:0] ed_hyst,
  input [7:0] pd_offset,
  input [8:0] stf_norm,
  input [2:0] stf_run,
  input [8:0] ltf_norm,
  input [8:0] ltf_window,
  input [7:0] end_drop,
  input [7:0] end_margin,
  input [3:0] floor_rise,
  input [7:0] settle,
  input [12:0] hold_limit,
  output [15:0] sample_index,
  output [3:0] detecting,
  output [3:0] energy,
  output [3:0] searching,
  output settled,
  output warm,
  output [35:0] floors,
  output [15:0] shifts,
  output evt_valid,
  output [47:0] evt_data,
  output history_ce,
  output history_we,
  output [6:0] history_addr,
  output [63:0] history_wdata,
  input [63:0] history_rdata,
  output metric_ce,
  output metric_we,
  output [7:0] metric_addr,
  output [63:0] metric_wdata,
  input [63:0] metric_rdata
);

  // sample index, history fill and settling
  reg [15:0] index;
  reg full;
  reg [7:0] settle_count;
  reg [3:0] hold_reg;
  wire round_end = sub_valid & (sub_index == 2'd3);
  wire evaluation_round = round_end & full & (index[3:0] == 4'd15);

  // The back end takes the reset a cycle late from this register, which
  // keeps rst_n off the long paths. The floor hold input register still
  // takes rst_n as it comes, the SRAM enables take both, and the events
  // delay it themselves.
  reg delayed_reset_n;

  always @(posedge clk) begin
    delayed_reset_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!rst_n)
      hold_reg <= 4'd0;
    else
      hold_reg <= floor_hold;
  end

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      index <= 16'd0;
      full <= 1'b0;
      settle_count <= 8'd0;
    end else begin
      if (round_end) begin
        index <= index + 16'd1;
        if (index == 16'd63)
          full <= 1'b1;
      end
      if (evaluation_round & (settle_count != 8'hff))
        settle_count <= settle_count + 8'd1;
    end
  end

  wire settled_now = (settle_count >= settle);

  // quantizer and history
  wire [3:0] shift_now = shifts[4*sub_index +: 4];
  wire [7:0] sample;
  wire [23:0] power;
  wire [6:0] quantized_power;

  segment_quantizer u_quantizer (
    .clk(clk),
    .rst_n(delayed_reset_n),
    .start(sub_valid),
    .in_i(sub_i),
    .in_q(sub_q),
    .shift(shift_now),
    .sample(sample),
    .power(power),
    .quantized_power(quantized_power)
  );

  wire [63:0] fill_word;

  segment_history u_history (
    .clk(clk),
    .rst_n(delayed_reset_n),
    .access_reset_n(rst_n),
    .start(sub_valid),
    .subchannel(sub_index),
    .index(index),
    .sample(sample),
    .fill_word(fill_word),
    .ram_ce(history_ce),
    .ram_we(history_we),
    .ram_addr(history_addr),
    .ram_wdata(history_wdata)
  );

  // correlator
  wire [9:0] stf_magnitude;
  wire [11:0] ltf_magnitude;

  segment_correlator #(
    .CORR_TAPS(CORR_TAPS)
  ) u_correlator (
    .clk(clk),
    .rst_n(delayed_reset_n),
    .test_mode(test_mode),
    .start(sub_valid),
    .align(index[2:0] + 3'd1),
    .aligned(index[2:0] == 3'd7),
    .warm(full),
    .history_rdata(history_rdata),
    .fill_word(fill_word),
    .stf_magnitude(stf_magnitude),
    .ltf_magnitude(ltf_magnitude)
  );

  // metric store
  wire [2:0] run;
  wire [23:0] old_power;
  wire [6:0] old_quantized_power;
  wire [11:0] stf_sum;
  wire [2:0] old_run;
  wire [11:0] old_ltf_magnitude;

  segment_metric u_metric (
    .clk(clk),
    .rst_n(delayed_reset_n),
    .access_reset_n(rst_n),
    .start(sub_valid),
    .subchannel(sub_index),
    .index(index),
    .warm(full),
    .power(power),
    .quantized_power(quantized_power),
    .stf_magnitude(stf_magnitude),
    .run(run),
    .ltf_magnitude(ltf_magnitude),
    .old_power(old_power),
    .old_quantized_power(old_quantized_power),
    .stf_sum(stf_sum),
    .old_run(old_run),
    .old_ltf_magnitude(old_ltf_magnitude),
    .ram_ce(metric_ce),
    .ram_we(metric_we),
    .ram_addr(metric_addr),
    .ram_wdata(metric_wdata),
    .ram_rdata(metric_rdata)
  );

  // floor and detection
  wire event_stf;
  wire event_ltf;
  wire event_energy_start;
  wire event_energy_end;
  wire event_detect_end;
  wire [1:0] event_subchannel;
  wire [15:0] event_index;
  wire [15:0] event_ltf_index;
  wire [12:0] event_ltf_metric;
  wire [23:0] event_power;

  segment_detector u_detector (
    .clk(clk),
    .rst_n(delayed_reset_n),
    .start(sub_valid),
    .subchannel(sub_index),
    .index(index),
    .warm(full),
    .settled(settled_now),
    .floor_hold(hold_reg[sub_index]),
    .power(power),
    .quantized_power(quantized_power),
    .old_power(old_power),
    .old_quantized_power(old_quantized_power),
    .stf_magnitude(stf_magnitude),
    .stf_sum(stf_sum),
    .old_run(old_run),
    .ltf_magnitude(ltf_magnitude),
    .old_ltf_magnitude(old_ltf_magnitude),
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
    .hold_limit(hold_limit),
    .run(run),
    .shifts(shifts),
    .floors(floors),
    .detecting(detecting),
    .energy(energy),
    .searching(searching),
    .event_stf(event_stf),
    .event_ltf(event_ltf),
    .event_energy_start(event_energy_start),
    .event_energy_end(event_energy_end),
    .event_detect_end(event_detect_end),
    .event_subchannel(event_subchannel),
    .event_index(event_index),
    .event_ltf_index(event_ltf_index),
    .event_ltf_metric(event_ltf_metric),
    .event_power(event_power)
  );

  segment_events u_events (
    .clk(clk),
    .rst_n(rst_n),
    .event_stf(event_stf),
    .event_ltf(event_ltf),
    .event_energy_start(event_energy_start),
    .event_energy_end(event_energy_end),
    .event_detect_end(event_detect_end),
    .event_subchannel(event_subchannel),
    .event_index(event_index),
    .event_ltf_index(event_ltf_index),
    .event_ltf_metric(event_ltf_metric),
    .event_power(event_power),
    .evt_valid(evt_valid),
    .evt_data(evt_data)
  );

  assign sample_index = index;
  assign settled = settled_now;
  assign warm = full;

endmodule
