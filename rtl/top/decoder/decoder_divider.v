module decoder_divider (
  input clk,
  input rst_n,
  input start,
  input [15:0] numerator,
  input [7:0] denominator,
  output done,
  output [15:0] quotient,
  output remainder_zero
);

  reg [15:0] dividend;
  reg [15:0] result;
  reg [8:0] remainder;
  reg [4:0] count;
  reg running;
  reg finished;

  wire [8:0] trial = {remainder[7:0], dividend[15]};
  wire fits = trial >= {1'b0, denominator};

  // restoring division, one quotient bit a cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      count <= 5'd0;
    end else begin
      finished <= 1'b0;
      if (start) begin
        running <= 1'b1;
        count <= 5'd0;
      end else if (running) begin
        count <= count + 5'd1;
        if (count == 5'd15) begin
          running <= 1'b0;
          finished <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      dividend <= numerator;
      result <= 16'd0;
      remainder <= 9'd0;
    end else if (running) begin
      dividend <= {dividend[14:0], 1'b0};
      result <= {result[14:0], fits};
      if (fits)
        remainder <= trial - {1'b0, denominator};
      else
        remainder <= trial;
    end
  end

  assign done = finished;
  assign quotient = result;
  assign remainder_zero = (remainder == 9'd0);

endmodule
