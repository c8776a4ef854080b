module busy_timers (
  input clk,
  input rst_n,
  input microsecond_tick,
  input event_valid,
  input [3:0] event_subchannel,
  input [3:0] event_kind,
  input [15:0] event_timestamp,
  input result_valid,
  input [3:0] result_subchannel,
  input [3:0] result_status,
  input [12:0] result_remaining_us,
  input [15:0] result_ltf_timestamp,
  input [3:0] select,
  input port_close,
  output [15:0] busy,
  output [15:0] port_busy,
  output busy_change,
  output [15:0] detect_hold,
  output [15:0] energy,
  output [12:0] selected_timer,
  output [12:0] selected_cap
);

  localparam [3:0] STF_DETECT = 4'd1;
  localparam [3:0] LTF_TIMING = 4'd2;
  localparam [3:0] ENERGY_START = 4'd3;
  localparam [3:0] ENERGY_END = 4'd4;
  localparam [3:0] DETECT_END = 4'd5;
  localparam [12:0] CAP_US = 13'd5484;

  // valid decode, registered
  reg load_valid;
  reg [3:0] load_subchannel;
  reg [12:0] load_value;
  reg [15:0] load_timestamp;

  always @(posedge clk) begin
    if (!rst_n)
      load_valid <= 1'b0;
    else
      load_valid <= result_valid && (result_status == 4'd0);
    load_subchannel <= result_subchannel;
    load_value <= result_remaining_us;
    load_timestamp <= result_ltf_timestamp;
  end

  // subchannels that share the decoded PPDU
  reg apply_valid;
  reg [12:0] apply_value;
  reg [15:0] apply_own;
  reg [15:0] apply_match;
  wire [15:0] timestamp_match;

  always @(posedge clk) begin
    if (!rst_n)
      apply_valid <= 1'b0;
    else
      apply_valid <= load_valid;
    apply_value <= load_value;
    apply_own <= 16'd1 << load_subchannel;
    apply_match <= timestamp_match;
  end

  // per subchannel state
  wire [15:0] event_target = event_valid ? (16'd1 << event_subchannel) : 16'd0;
  wire [15:0] busy_now;
  wire [207:0] timers;
  wire [207:0] caps;

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_subchannel
      reg [12:0] timer;
      reg [12:0] cap;
      reg hold;
      reg in_energy;
      reg [15:0] ltf_timestamp;
      wire [15:0] distance = ltf_timestamp - load_timestamp;
      wire near_after = (distance[15:2] == 14'd0) && (distance[1:0] != 2'd3);
      wire near_before = (distance[15:2] == 14'h3fff) && distance[1];
      wire own_event = event_target[g];
      wire load = apply_valid && (apply_own[g] || (apply_match[g] && hold));

      assign timestamp_match[g] = near_after || near_before;

      always @(posedge clk) begin
        if (!rst_n) begin
          timer <= 13'd0;
          cap <= 13'd0;
          hold <= 1'b0;
          in_energy <= 1'b0;
          ltf_timestamp <= 16'd0;
        end else begin
          if (load)
            timer <= apply_value;
          else if (microsecond_tick && timer != 13'd0)
            timer <= timer - 13'd1;

          if (own_event && event_kind == STF_DETECT) begin
            hold <= 1'b1;
            cap <= CAP_US;
          end else if (own_event && event_kind == DETECT_END) begin
            hold <= 1'b0;
            cap <= 13'd0;
          end else if (load) begin
            hold <= 1'b0;
            cap <= 13'd0;
          end else if (microsecond_tick && hold) begin
            if (cap == 13'd1)
              hold <= 1'b0;
            cap <= cap - 13'd1;
          end

          if (own_event && event_kind == ENERGY_START)
            in_energy <= 1'b1;
          else if (own_event && event_kind == ENERGY_END)
            in_energy <= 1'b0;

          if (own_event && event_kind == LTF_TIMING)
            ltf_timestamp <= event_timestamp;
        end
      end

      assign busy_now[g] = (timer != 13'd0) || hold || in_energy;
      assign detect_hold[g] = hold;
      assign energy[g] = in_energy;
      assign timers[13*g+12:13*g] = timer;
      assign caps[13*g+12:13*g] = cap;
    end
  endgenerate

  // bitmap register, all ones while in reset
  reg [15:0] busy_bitmap;
  reg changed;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_bitmap <= 16'hffff;
      changed <= 1'b0;
    end else begin
      busy_bitmap <= busy_now;
      changed <= (busy_now != busy_bitmap);
    end
  end

  // port register of the bitmap
  reg [15:0] port_bitmap;

  always @(posedge clk) begin
    if (!rst_n || port_close)
      port_bitmap <= 16'hffff;
    else
      port_bitmap <= busy_now;
  end

  assign busy = busy_bitmap;
  assign port_busy = port_bitmap;
  assign busy_change = changed;
  assign selected_timer = timers[13*select+:13];
  assign selected_cap = caps[13*select+:13];

endmodule
