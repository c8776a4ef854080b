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
  // part's products in the first cycle, the imaginary part's in the second
  reg [13:0] hold_a_re;
  reg [13:0] hold_a_im;
  reg [13:0] hold_b_re;
  reg [13:0] hold_b_im;
  reg [3:0] phase;
  reg conj_hold;

  always @(posedge clk) begin
    if (!rst_n)
      phase <= 4'd0;
    else
      phase <= {phase[2:0], issue};
  end

  always @(posedge clk) begin
    if (issue) begin
      hold_a_re <= a_re;
      hold_a_im <= a_im;
      hold_b_re <= b_re;
      hold_b_im <= b_im;
      conj_hold <= conjugate;
    end
  end

  // first multiplier: ar*br, then ai*br; second: ai*bi, then ar*bi
  wire second = phase[1];
  wire signed [13:0] left_one = second ? hold_a_im : hold_a_re;
  wire signed [13:0] left_two = second ? hold_a_re : hold_a_im;
  wire [13:0] right_one = hold_b_re;
  wire [13:0] right_two = hold_b_im;

  // each 14x14 product is split on the second operand into three unsigned 4-bit
  // chunks and a signed 2-bit top, summed in the next stage
  reg signed [17:0] one_part0;
  reg signed [17:0] one_part1;
  reg signed [17:0] one_part2;
  reg signed [15:0] one_part3;
  reg signed [17:0] two_part0;
  reg signed [17:0] two_part1;
  reg signed [17:0] two_part2;
  reg signed [15:0] two_part3;

  always @(posedge clk) begin
    one_part0 <= left_one * $signed({1'b0, right_one[3:0]});
    one_part1 <= left_one * $signed({1'b0, right_one[7:4]});
    one_part2 <= left_one * $signed({1'b0, right_one[11:8]});
    one_part3 <= left_one * $signed(right_one[13:12]);
    two_part0 <= left_two * $signed({1'b0, right_two[3:0]});
    two_part1 <= left_two * $signed({1'b0, right_two[7:4]});
    two_part2 <= left_two * $signed({1'b0, right_two[11:8]});
    two_part3 <= left_two * $signed(right_two[13:12]);
  end

  reg signed [27:0] product_one;
  reg signed [27:0] product_two;

  always @(posedge clk) begin
    product_one <= {{10{one_part0[17]}}, one_part0} + {{6{one_part1[17]}}, one_part1, 4'd0}
                   + {{2{one_part2[17]}}, one_part2, 8'd0} + {one_part3, 12'd0};
    product_two <= {{10{two_part0[17]}}, two_part0} + {{6{two_part1[17]}}, two_part1, 4'd0}
                   + {{2{two_part2[17]}}, two_part2, 8'd0} + {two_part3, 12'd0};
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
