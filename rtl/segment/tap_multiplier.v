module tap_multiplier #(
  parameter signed [17:0] TAP0 = 18'sd0,
  parameter signed [17:0] TAP1 = 18'sd0,
  parameter signed [17:0] TAP2 = 18'sd0,
  parameter signed [17:0] TAP3 = 18'sd0
) (
  input clk,
  input signed [14:0] operand,
  input [1:0] select,
  output reg signed [32:0] product
);

  // The product is a sum of shifted copies of the operand, one for each
  // canonical signed digit of the selected tap. A negative digit adds the
  // inverted copy, and the ones that this leaves out are added back as a
  // constant.
  function [7:0] digit;
    input integer value;
    input integer index;
    integer magnitude;
    integer position;
    integer count;
    integer step;
    begin
      digit = 8'd0;
      magnitude = (value < 0) ? -value : value;
      count = 0;
      for (position = 0; position < 20; position = position + 1) begin
        if (magnitude % 2 != 0) begin
          step = 2 - (magnitude % 4);
          magnitude = magnitude - step;
          if (count == index)
            digit = {1'b1, (step < 0) != (value < 0), position[5:0]};
          count = count + 1;
        end
        magnitude = magnitude / 2;
      end
    end
  endfunction

  function integer negatives;
    input integer value;
    integer index;
    reg [7:0] code;
    begin
      negatives = 0;
      for (index = 0; index < 9; index = index + 1) begin
        code = digit(value, index);
        if (code[7] & code[6])
          negatives = negatives + 1;
      end
    end
  endfunction

  localparam [3:0] ONES0 = negatives(TAP0);
  localparam [3:0] ONES1 = negatives(TAP1);
  localparam [3:0] ONES2 = negatives(TAP2);
  localparam [3:0] ONES3 = negatives(TAP3);

  wire signed [32:0] wide = operand;
  wire [33 * 9 - 1:0] copies;

  genvar n;
  generate
    for (n = 0; n < 9; n = n + 1) begin : term
      localparam [7:0] CODE0 = digit(TAP0, n);
      localparam [7:0] CODE1 = digit(TAP1, n);
      localparam [7:0] CODE2 = digit(TAP2, n);
      localparam [7:0] CODE3 = digit(TAP3, n);
      reg [32:0] copy;

      always @(*) begin
        case (select)
          2'd0: copy = CODE0[7] ? ((wide <<< CODE0[5:0]) ^ {33{CODE0[6]}}) : 33'd0;
          2'd1: copy = CODE1[7] ? ((wide <<< CODE1[5:0]) ^ {33{CODE1[6]}}) : 33'd0;
          2'd2: copy = CODE2[7] ? ((wide <<< CODE2[5:0]) ^ {33{CODE2[6]}}) : 33'd0;
          default: copy = CODE3[7] ? ((wide <<< CODE3[5:0]) ^ {33{CODE3[6]}}) : 33'd0;
        endcase
      end

      assign copies[33 * n +: 33] = copy;
    end
  endgenerate

  reg [3:0] ones;

  always @(*) begin
    case (select)
      2'd0: ones = ONES0;
      2'd1: ones = ONES1;
      2'd2: ones = ONES2;
      default: ones = ONES3;
    endcase
  end

  // two stages: three partial sums, then their total
  reg [32:0] low_sum;
  reg [32:0] middle_sum;
  reg [32:0] high_sum;
  reg [3:0] ones_sum;

  always @(posedge clk) begin
    low_sum <= copies[32:0] + copies[65:33] + copies[98:66];
    middle_sum <= copies[131:99] + copies[164:132] + copies[197:165];
    high_sum <= copies[230:198] + copies[263:231] + copies[296:264];
    ones_sum <= ones;
    product <= low_sum + middle_sum + high_sum + {29'd0, ones_sum};
  end

endmodule
