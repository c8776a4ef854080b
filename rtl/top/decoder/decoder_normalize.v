module decoder_normalize (
  input clk,
  input rst_n,
  input clear,
  input add,
  input subtract,
  input [28:0] product_re,
  input [28:0] product_im,
  input halve,
  input start,
  output done,
  output [33:0] sum_re,
  output [33:0] sum_im,
  output [15:0] real_out,
  output [15:0] imag_out
);

  // one register pair serves C16, C64 and the pilot sum, which never overlap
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

  // accumulate, or subtract the product
  wire [33:0] wide_re = {{5{product_re[28]}}, product_re};
  wire [33:0] wide_im = {{5{product_im[28]}}, product_im};
  wire [33:0] operand_re = subtract ? ~wide_re : wide_re;
  wire [33:0] operand_im = subtract ? ~wide_im : wide_im;
  wire [33:0] next_re = real_value + operand_re + {33'd0, subtract};
  wire [33:0] next_im = imag_value + operand_im + {33'd0, subtract};

  always @(posedge clk) begin
    if (clear) begin
      real_value <= 34'd0;
      imag_value <= 34'd0;
    end else if (add || subtract) begin
      real_value <= next_re;
      imag_value <= next_im;
    end else if (halve) begin
      real_value <= {real_value[33], real_value[33:1]};
      imag_value <= {imag_value[33], imag_value[33:1]};
    end else if (shift) begin
      real_value <= {real_value[32:0], 1'b0};
      imag_value <= {imag_value[32:0], 1'b0};
    end
  end

  assign done = finished;
  assign sum_re = real_value;
  assign sum_im = imag_value;
  assign real_out = real_value[33:18];
  assign imag_out = imag_value[33:18];

endmodule
