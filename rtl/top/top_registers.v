module top_registers (
  input clk,
  input rst_n,
  input write,
  input [7:0] address,
  input [31:0] wdata,
  output reg [31:0] rdata,
  input engaged,
  input [3:0] engaged_subchannel,
  input [3:0] queue_words,
  input reader_running,
  input [15:0] busy,
  input [15:0] sample_index,
  input [15:0] detect_hold,
  input [15:0] energy,
  input [12:0] selected_timer,
  input [12:0] selected_cap,
  input event_dropped,
  input lsig_dropped,
  input bitmap_held,
  input [2:0] collector_dropped,
  input [7:0] samples_dropped_gray,
  input result_valid,
  input [3:0] result_subchannel,
  input [3:0] result_status,
  input [3:0] result_rate,
  input [11:0] result_length,
  output lsig_report_enable,
  output bitmap_report_enable,
  output [5:1] event_report_mask,
  output [3:0] timer_select
);

  localparam [7:0] ID = 8'h00;
  localparam [7:0] CONTROL = 8'h01;
  localparam [7:0] EVENT_MASK = 8'h02;
  localparam [7:0] STATUS = 8'h03;
  localparam [7:0] BUSY = 8'h04;
  localparam [7:0] HOLD = 8'h05;
  localparam [7:0] EVENTS_DROPPED = 8'h06;
  localparam [7:0] LSIG_DROPPED = 8'h07;
  localparam [7:0] BITMAP_HELD = 8'h08;
  localparam [7:0] COLLECTOR_DROPPED = 8'h09;
  localparam [7:0] SAMPLES_DROPPED = 8'h0a;
  localparam [7:0] DECODES = 8'h0b;
  localparam [7:0] LAST_LSIG = 8'h0c;
  localparam [7:0] TIMER_SELECT = 8'h0d;
  localparam [7:0] TIMER_VALUE = 8'h0e;
  localparam [7:0] SCRATCH = 8'h0f;
  localparam [31:0] ID_VALUE = 32'h53434341;

  // writable registers
  reg [1:0] control;
  reg [5:1] mask;
  reg [3:0] select;
  reg [31:0] scratch;

  always @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b11;
      mask <= 5'b11111;
      select <= 4'd0;
      scratch <= 32'd0;
    end else if (write) begin
      if (address == CONTROL)
        control <= wdata[1:0];
      if (address == EVENT_MASK)
        mask <= wdata[5:1];
      if (address == TIMER_SELECT)
        select <= wdata[3:0];
      if (address == SCRATCH)
        scratch <= wdata;
    end
  end

  assign lsig_report_enable = control[0];
  assign bitmap_report_enable = control[1];
  assign event_report_mask = mask;
  assign timer_select = select;

  // loss and decode counters
  wire [15:0] events_dropped_count;
  wire [15:0] lsig_dropped_count;
  wire [15:0] bitmap_held_count;
  wire [15:0] collector_dropped_count;
  wire [15:0] valid_decodes;
  wire [15:0] failed_decodes;
  wire decoded = result_valid && (result_status == 4'd0);
  wire failed = result_valid && (result_status != 4'd0);

  drop_counter u_events_dropped (
    .clk(clk),
    .rst_n(rst_n),
    .clear(write && address == EVENTS_DROPPED),
    .increment({2'd0, event_dropped}),
    .count(events_dropped_count)
  );

  drop_counter u_lsig_dropped (
    .clk(clk),
    .rst_n(rst_n),
    .clear(write && address == LSIG_DROPPED),
    .increment({2'd0, lsig_dropped}),
    .count(lsig_dropped_count)
  );

  drop_counter u_bitmap_held (
    .clk(clk),
    .rst_n(rst_n),
    .clear(write && address == BITMAP_HELD),
    .increment({2'd0, bitmap_held}),
    .count(bitmap_held_count)
  );

  drop_counter u_collector_dropped (
    .clk(clk),
    .rst_n(rst_n),
    .clear(write && address == COLLECTOR_DROPPED),
    .increment(collector_dropped),
    .count(collector_dropped_count)
  );

  drop_counter u_valid_decodes (
    .clk(clk),
    .rst_n(rst_n),
    .clear(write && address == DECODES),
    .increment({2'd0, decoded}),
    .count(valid_decodes)
  );

  drop_counter u_failed_decodes (
    .clk(clk),
    .rst_n(rst_n),
    .clear(write && address == DECODES),
    .increment({2'd0, failed}),
    .count(failed_decodes)
  );

  // last decoder report
  reg [23:0] last_result;

  always @(posedge clk) begin
    if (!rst_n)
      last_result <= 24'd0;
    else if (result_valid)
      last_result <= {result_length, result_rate, result_status, result_subchannel};
  end

  // sample-domain drop count, Gray coded across
  wire [7:0] samples_gray_core;
  reg [7:0] samples_dropped;
  integer bit_index;

  cdc_sync #(.WIDTH(8)) u_samples_dropped_sync (
    .clk(clk),
    .d(samples_dropped_gray),
    .q(samples_gray_core)
  );

  always @(posedge clk) begin
    samples_dropped[7] <= samples_gray_core[7];
    for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1)
      samples_dropped[bit_index] <= ^(samples_gray_core >> bit_index);
  end

  // read multiplexer
  always @(*) begin
    case (address)
      ID: rdata = ID_VALUE;
      CONTROL: rdata = {30'd0, control};
      EVENT_MASK: rdata = {26'd0, mask, 1'b0};
      STATUS: rdata = {19'd0, reader_running, queue_words, engaged_subchannel, 3'd0, engaged};
      BUSY: rdata = {sample_index, busy};
      HOLD: rdata = {energy, detect_hold};
      EVENTS_DROPPED: rdata = {16'd0, events_dropped_count};
      LSIG_DROPPED: rdata = {16'd0, lsig_dropped_count};
      BITMAP_HELD: rdata = {16'd0, bitmap_held_count};
      COLLECTOR_DROPPED: rdata = {16'd0, collector_dropped_count};
      SAMPLES_DROPPED: rdata = {24'd0, samples_dropped};
      DECODES: rdata = {failed_decodes, valid_decodes};
      LAST_LSIG: rdata = {8'd0, last_result};
      TIMER_SELECT: rdata = {28'd0, select};
      TIMER_VALUE: rdata = {3'd0, selected_cap, 3'd0, selected_timer};
      SCRATCH: rdata = scratch;
      default: rdata = 32'd0;
    endcase
  end

endmodule
