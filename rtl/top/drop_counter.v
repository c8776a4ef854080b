module drop_counter (
  input clk,
  input rst_n,
  input clear,
  input [2:0] increment,
  output [15:0] count
);

  reg [15:0] value;
  wire [16:0] sum = {1'b0, value} + {14'd0, increment};

  // saturating; a clear keeps the increment of its own cycle
  always @(posedge clk) begin
    if (!rst_n)
      value <= 16'd0;
    else if (clear)
      value <= {13'd0, increment};
    else if (sum[16])
      value <= 16'hffff;
    else
      value <= sum[15:0];
  end

  assign count = value;

endmodule
