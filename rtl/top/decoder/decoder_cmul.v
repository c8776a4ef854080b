module decoder_cmul (
  input clk,
  input rst_n,
  input issue,
  input [13:0] a_re,
  input [13:0] a_im,
  input [13:0] b_re,
  input [13:0] b_im,
  input conjugate,
  output [28:0] p_re,
  output [28:0] p_im
);

  // one complex product every two cycles on two real multipliers: the real
  // part's products in the first cycle, the imaginary part's in the second; the
  // left operands swap registers between the two cycles, so that no multiplexer
  // sits ahead of the partial products
  reg signed [13:0] left_one;
  reg signed [13:0] left_two;
  reg [13:0] right_one;
  reg [13:0] right_two;
  reg [3:0] phase;
  reg conj_hold;

  always @(posedge clk) begin
    if (!rst_n)
      phase <= 4'd0;
    else
      phase <= {phase[2:0], issue};
  end

  // first multiplier: ar*br, then ai*br; second: ai*bi, then ar*bi
  always @(posedge clk) begin
    if (issue) begin
      left_one <= a_re;
      left_two <= a_im;
      right_one <= b_re;
      right_two <= b_im;
      conj_hold <= conjugate;
    end else if (phase[0]) begin
      left_one <= left_two;
      left_two <= left_one;
    end
  end

  // each 14x14 product is split on the second operand into radix-4 Booth digits:
  // digits 0 to 3 (the low byte, signed) and digits 4 to 6, summed in the next stage
  function [15:0] booth_row;
    input [13:0] multiplicand;
    input [2:0] bits;
    reg [15:0] single;
    reg [15:0] double;
    begin
      single = {{2{multiplicand[13]}}, multiplicand};
      double = {multiplicand[13], multiplicand, 1'b0};
      case (bits)
        3'b001, 3'b010: booth_row = single;
        3'b011: booth_row = double;
        3'b100: booth_row = ~double;
        3'b101, 3'b110: booth_row = ~single;
        default: booth_row = 16'd0;
      endcase
    end
  endfunction

  // a negative digit is the inverted row plus one in its lowest place
  function negative;
    input [2:0] bits;
    begin
      negative = bits[2] && !(bits[1] && bits[0]);
    end
  endfunction

  function [21:0] low_group;
    input [13:0] multiplicand;
    input [7:0] multiplier;
    reg [15:0] row0;
    reg [15:0] row1;
    reg [15:0] row2;
    reg [15:0] row3;
    reg [21:0] ones;
    begin
      row0 = booth_row(multiplicand, {multiplier[1:0], 1'b0});
      row1 = booth_row(multiplicand, multiplier[3:1]);
      row2 = booth_row(multiplicand, multiplier[5:3]);
      row3 = booth_row(multiplicand, multiplier[7:5]);
      ones = {15'd0, negative(multiplier[7:5]), 1'b0, negative(multiplier[5:3]), 1'b0, negative(multiplier[3:1]), 1'b0, negative({multiplier[1:0], 1'b0})};
      low_group = {{6{row0[15]}}, row0} + {{4{row1[15]}}, row1, 2'd0} + {{2{row2[15]}}, row2, 4'd0} + {row3, 6'd0} + ones;
    end
  endfunction

  function [19:0] high_group;
    input [13:0] multiplicand;
    input [6:0] multiplier;
    reg [15:0] row4;
    reg [15:0] row5;
    reg [15:0] row6;
    reg [19:0] ones;
    begin
      row4 = booth_row(multiplicand, multiplier[2:0]);
      row5 = booth_row(multiplicand, multiplier[4:2]);
      row6 = booth_row(multiplicand, multiplier[6:4]);
      ones = {15'd0, negative(multiplier[6:4]), 1'b0, negative(multiplier[4:2]), 1'b0, negative(multiplier[2:0])};
      high_group = {{4{row4[15]}}, row4} + {{2{row5[15]}}, row5, 2'd0} + {row6, 4'd0} + ones;
    end
  endfunction

  reg [21:0] one_low;
  reg [19:0] one_high;
  reg [21:0] two_low;
  reg [19:0] two_high;

  always @(posedge clk) begin
    one_low <= low_group(left_one, right_one[7:0]);
    one_high <= high_group(left_one, right_one[13:7]);
    two_low <= low_group(left_two, right_two[7:0]);
    two_high <= high_group(left_two, right_two[13:7]);
  end

  reg signed [27:0] product_one;
  reg signed [27:0] product_two;

  always @(posedge clk) begin
    product_one <= {{6{one_low[21]}}, one_low} + {one_high, 8'd0};
    product_two <= {{6{two_low[21]}}, two_low} + {two_high, 8'd0};
  end

  reg signed [28:0] out_re;
  reg signed [28:0] out_im;
  reg conj_late;

  // a * b, or a * conj(b)
  always @(posedge clk) begin
    if (phase[1])
      conj_late <= conj_hold;
    if (phase[2]) begin
      if (conj_late)
        out_re <= {product_one[27], product_one} + {product_two[27], product_two};
      else
        out_re <= {product_one[27], product_one} - {product_two[27], product_two};
    end
    if (phase[3]) begin
      if (conj_late)
        out_im <= {product_one[27], product_one} - {product_two[27], product_two};
      else
        out_im <= {product_one[27], product_one} + {product_two[27], product_two};
    end
  end

  assign p_re = out_re;
  assign p_im = out_im;

endmodule
