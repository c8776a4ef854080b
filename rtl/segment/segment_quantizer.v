module segment_quantizer (
  input clk,
  input rst_n,
  input start,
  input [11:0] in_i,
  input [11:0] in_q,
  input [3:0] shift,
  output [7:0] sample,
  output [23:0] power,
  output [6:0] quantized_power
);

  reg [3:1] active;

  always @(posedge clk) begin
    if (!rst_n)
      active <= 3'd0;
    else
      active <= {active[2:1], start};
  end

  // stage 1: scale by 2^(1 - shift)
  wire signed [12:0] double_i = {in_i, 1'b0};
  wire signed [12:0] double_q = {in_q, 1'b0};
  reg signed [12:0] scaled_i;
  reg signed [12:0] scaled_q;

  always @(posedge clk) begin
    if (start) begin
      scaled_i <= double_i >>> shift;
      scaled_q <= double_q >>> shift;
    end
  end

  // stage 2: round half up, clamp to +-7; held until the next sample
  wire signed [12:0] rounded_i = (scaled_i + 13'sd1) >>> 1;
  wire signed [12:0] rounded_q = (scaled_q + 13'sd1) >>> 1;
  wire [3:0] clamped_i = (rounded_i > 13'sd7) ? 4'd7 : (rounded_i < -13'sd7) ? 4'd9 : rounded_i[3:0];
  wire [3:0] clamped_q = (rounded_q > 13'sd7) ? 4'd7 : (rounded_q < -13'sd7) ? 4'd9 : rounded_q[3:0];
  reg [7:0] sample_reg;

  always @(posedge clk) begin
    if (active[1])
      sample_reg <= {clamped_q, clamped_i};
  end

  wire signed [3:0] sample_i = sample_reg[3:0];
  wire signed [3:0] sample_q = sample_reg[7:4];
  reg [6:0] quantized_power_reg;

  always @(posedge clk) begin
    if (active[2])
      quantized_power_reg <= sample_i * sample_i + sample_q * sample_q;
  end

  // one squarer, I in the cycle after start and Q in the next, as three partial products
  reg [11:0] q_hold;
  reg [11:0] operand;

  always @(posedge clk) begin
    if (start) begin
      q_hold <= in_q;
      operand <= in_i;
    end else if (active[1]) begin
      operand <= q_hold;
    end
  end

  wire signed [5:0] operand_high = operand[11:6];
  wire [5:0] operand_low = operand[5:0];
  reg [10:0] high_square;
  reg signed [12:0] cross_product;
  reg [11:0] low_square;

  always @(posedge clk) begin
    if (active[1] | active[2]) begin
      high_square <= operand_high * operand_high;
      cross_product <= operand_high * $signed({1'b0, operand_low});
      low_square <= operand_low * operand_low;
    end
  end

  wire [23:0] square = {1'b0, high_square, 12'd0} + {{4{cross_product[12]}}, cross_product, 7'd0} + {12'd0, low_square};
  reg [22:0] square_i;
  reg [23:0] power_reg;

  always @(posedge clk) begin
    if (active[2])
      square_i <= square[22:0];
    if (active[3])
      power_reg <= {1'b0, square_i} + square;
  end

  assign sample = sample_reg;
  assign power = power_reg;
  assign quantized_power = quantized_power_reg;

endmodule
