module segment_tap (
  input clk,
  input [7:0] sample,
  input [5:0] reference,
  output signed [6:0] real_part,
  output signed [6:0] imag_part
);

  wire signed [3:0] sample_i = sample[3:0];
  wire signed [3:0] sample_q = sample[7:4];
  wire signed [2:0] reference_i = reference[2:0];
  wire signed [2:0] reference_q = reference[5:3];

  // sample times conjugate reference, products registered
  reg signed [5:0] product_ii;
  reg signed [5:0] product_qq;
  reg signed [5:0] product_qi;
  reg signed [5:0] product_iq;

  always @(posedge clk) begin
    product_ii <= sample_i * reference_i;
    product_qq <= sample_q * reference_q;
    product_qi <= sample_q * reference_i;
    product_iq <= sample_i * reference_q;
  end

  assign real_part = product_ii + product_qq;
  assign imag_part = product_qi - product_iq;

endmodule
