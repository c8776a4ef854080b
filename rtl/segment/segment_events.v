module segment_events (
  input clk,
  input rst_n,
  input event_stf,
  input event_ltf,
  input event_energy_start,
  input event_energy_end,
  input event_detect_end,
  input [1:0] event_subchannel,
  input [15:0] event_index,
  input [15:0] event_ltf_index,
  input [12:0] event_ltf_metric,
  input [23:0] event_power,
  output reg evt_valid,
  output reg [47:0] evt_data
);

  localparam [3:0] KIND_STF_DETECT = 4'd1;
  localparam [3:0] KIND_LTF_TIMING = 4'd2;
  localparam [3:0] KIND_ENERGY_START = 4'd3;
  localparam [3:0] KIND_ENERGY_END = 4'd4;
  localparam [3:0] KIND_DETECT_END = 4'd5;

  // events of one sample leave in order of kind; kinds 3 to 5 share timestamp and metric
  wire any_new = event_stf | event_ltf | event_energy_start | event_energy_end | event_detect_end;
  wire first_is_late = ~event_stf & ~event_ltf;

  reg [2:0] queued;
  reg [1:0] queued_subchannel;
  reg [15:0] queued_index;
  reg [23:0] queued_power;

  wire [2:0] new_late = {event_detect_end, event_energy_end, event_energy_start};
  wire [2:0] late_set = any_new ? new_late : queued;
  wire [2:0] late_first = late_set[0] ? 3'b001 : late_set[1] ? 3'b010 : late_set[2] ? 3'b100 : 3'b000;
  wire [3:0] late_kind = late_set[0] ? KIND_ENERGY_START : late_set[1] ? KIND_ENERGY_END : KIND_DETECT_END;
  wire [1:0] late_subchannel = any_new ? event_subchannel : queued_subchannel;
  wire [15:0] late_index = any_new ? event_index : queued_index;
  wire [23:0] late_power = any_new ? event_power : queued_power;

  // The queue takes the reset a cycle late from a register, which keeps rst_n
  // off its paths.
  reg delayed_reset_n;

  always @(posedge clk) begin
    delayed_reset_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      queued <= 3'd0;
      queued_subchannel <= 2'd0;
      queued_index <= 16'd0;
      queued_power <= 24'd0;
    end else if (any_new & ~first_is_late) begin
      queued <= new_late;
      queued_subchannel <= event_subchannel;
      queued_index <= event_index;
      queued_power <= event_power;
    end else if (late_set != 3'd0) begin
      queued <= late_set & ~late_first;
      queued_subchannel <= late_subchannel;
      queued_index <= late_index;
      queued_power <= late_power;
    end
  end

  // The output flops take rst_n as well, so the ports clear from the first
  // cycle of a reset with no gate between the flops and the ports.
  always @(posedge clk) begin
    if (!rst_n | !delayed_reset_n) begin
      evt_valid <= 1'b0;
      evt_data <= 48'd0;
    end else if (any_new & ~first_is_late) begin
      evt_valid <= 1'b1;
      if (event_stf)
        evt_data <= {KIND_STF_DETECT, event_subchannel, 2'b00, event_index, event_power};
      else
        evt_data <= {KIND_LTF_TIMING, event_subchannel, 2'b00, event_ltf_index, 11'd0, event_ltf_metric};
    end else if (late_set != 3'd0) begin
      evt_valid <= 1'b1;
      evt_data <= {late_kind, late_subchannel, 2'b00, late_index, late_power};
    end else begin
      evt_valid <= 1'b0;
      evt_data <= 48'd0;
    end
  end

endmodule
