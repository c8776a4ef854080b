module decoder_normalize (
  input clk,
  input rst_n,
  input start,
  input [33:0] real_in,
  input [33:0] imag_in,
  output done,
  output [15:0] real_out,
  output [15:0] imag_out
);

  reg [33:0] real_value;
  reg [33:0] imag_value;
  reg [4:0] count;
  reg running;
  reg finished;

  // shift left while both parts keep a redundant sign bit, at most 18 places
  wire headroom = (real_value[33] == real_value[32]) && (imag_value[33] == imag_value[32]);
  wire shift = running && headroom && (count != 5'd18);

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
      end else if (shift) begin
        count <= count + 5'd1;
      end else if (running) begin
        running <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      real_value <= real_in;
      imag_value <= imag_in;
    end else if (shift) begin
      real_value <= {real_value[32:0], 1'b0};
      imag_value <= {imag_value[32:0], 1'b0};
    end
  end

  assign done = finished;
  assign real_out = real_value[33:18];
  assign imag_out = imag_value[33:18];

endmodule
