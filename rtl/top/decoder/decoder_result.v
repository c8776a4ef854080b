module decoder_result (
  input clk,
  input rst_n,
  input start,
  input [23:0] bits,
  input [15:0] ltf_timestamp,
  input [15:0] now_index,
  output done,
  output [3:0] status,
  output [3:0] rate,
  output [11:0] length,
  output [12:0] duration_us,
  output [12:0] remaining_us
);

  // SIGNAL field: RATE R1-R4, reserved, LENGTH from its LSB, even parity, six tail bits
  wire [3:0] rate_field = {bits[0], bits[1], bits[2], bits[3]};
  wire [11:0] length_field = {bits[16], bits[15], bits[14], bits[13], bits[12], bits[11],
                              bits[10], bits[9], bits[8], bits[7], bits[6], bits[5]};
  wire parity_error = ^bits[17:0];
  wire rate_error = !bits[3];
  wire tail_error = bits[4] || (bits[23:18] != 6'd0);
  wire [3:0] status_value = parity_error ? 4'd1 : (rate_error ? 4'd2 : (tail_error ? 4'd3 : 4'd0));

  reg [7:0] data_bits;

  // data bits per OFDM symbol by R1-R3
  always @(*) begin
    case (rate_field[3:1])
      3'b110: data_bits = 8'd24;
      3'b111: data_bits = 8'd36;
      3'b010: data_bits = 8'd48;
      3'b011: data_bits = 8'd72;
      3'b100: data_bits = 8'd96;
      3'b101: data_bits = 8'd144;
      3'b000: data_bits = 8'd192;
      default: data_bits = 8'd216;
    endcase
  end

  wire [15:0] service_and_tail = {1'b0, length_field, 3'd0} + 16'd22;
  wire [15:0] elapsed = now_index - ltf_timestamp + 16'd192;
  // one divider: the elapsed time first, from the index of the traceback's end, then the
  // symbol count, whose numerator and divisor hold until the next decode
  reg symbols_phase;
  wire divider_done;
  wire [15:0] quotient;
  wire remainder_zero;
  wire symbols_done = divider_done && symbols_phase;
  wire [15:0] symbols_floor = quotient;
  wire symbols_exact = remainder_zero;

  always @(posedge clk) begin
    if (!rst_n || start)
      symbols_phase <= 1'b0;
    else if (divider_done)
      symbols_phase <= 1'b1;
  end

  decoder_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(start || (divider_done && !symbols_phase)),
    .numerator(start ? elapsed : service_and_tail),
    .denominator(symbols_phase ? data_bits : 8'd20),
    .done(divider_done),
    .quotient(quotient),
    .remainder_zero(remainder_zero)
  );

  wire [10:0] symbols = symbols_floor[10:0] + {10'd0, !symbols_exact};
  wire [12:0] total = {symbols, 2'd0} + 13'd20;

  reg [3:0] status_reg;
  reg [12:0] duration_reg;
  reg [12:0] remaining_reg;
  reg [15:0] elapsed_reg;
  reg total_ready;
  reg finished;

  wire over = {3'd0, duration_reg} <= elapsed_reg;
  wire [12:0] left = duration_reg - elapsed_reg[12:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      total_ready <= 1'b0;
      finished <= 1'b0;
    end else begin
      total_ready <= symbols_done;
      finished <= total_ready;
    end
  end

  always @(posedge clk) begin
    if (start)
      status_reg <= status_value;
    if (divider_done && !symbols_phase)
      elapsed_reg <= quotient;
    if (symbols_done)
      duration_reg <= (status_reg == 4'd0) ? total : 13'd0;
    if (total_ready)
      remaining_reg <= over ? 13'd0 : left;
  end

  assign done = finished;
  assign status = status_reg;
  assign rate = rate_field;
  assign length = length_field;
  assign duration_us = duration_reg;
  assign remaining_us = remaining_reg;

endmodule
