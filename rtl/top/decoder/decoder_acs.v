module decoder_acs (
  input [7:0] metric_even,
  input [7:0] metric_odd,
  input [3:0] branch_same,
  input [3:0] branch_flip,
  output [7:0] metric_low,
  output [7:0] metric_high,
  output decision_low,
  output decision_high
);

  // states 2m and 2m+1 feed states m (input bit 0) and m+32 (input bit 1);
  // metrics wrap modulo 256 and are compared by the sign of their difference
  wire [7:0] low_even = metric_even + {4'd0, branch_same};
  wire [7:0] low_odd = metric_odd + {4'd0, branch_flip};
  wire [7:0] high_even = metric_even + {4'd0, branch_flip};
  wire [7:0] high_odd = metric_odd + {4'd0, branch_same};
  wire [7:0] low_difference = low_odd - low_even;
  wire [7:0] high_difference = high_odd - high_even;

  assign decision_low = low_difference[7];
  assign decision_high = high_difference[7];
  assign metric_low = decision_low ? low_odd : low_even;
  assign metric_high = decision_high ? high_odd : high_even;

endmodule
