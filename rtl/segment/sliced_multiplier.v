module sliced_multiplier (
  input clk,
  input signed [14:0] operand,
  input signed [17:0] coefficient,
  output reg signed [32:0] product
);

  // 6-bit slices of the coefficient
  wire signed [6:0] low = $signed({1'b0, coefficient[5:0]});
  wire signed [6:0] middle = $signed({1'b0, coefficient[11:6]});
  wire signed [5:0] high = coefficient[17:12];

  reg signed [21:0] low_product;
  reg signed [21:0] middle_product;
  reg signed [20:0] high_product;

  always @(posedge clk) begin
    low_product <= operand * low;
    middle_product <= operand * middle;
    high_product <= operand * high;
    product <= $signed({high_product, 12'd0}) + $signed({middle_product, 6'd0}) + low_product;
  end

endmodule
