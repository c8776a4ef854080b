module segment_magnitude (
  input clk,
  input signed [10:0] real_part,
  input signed [10:0] imag_part,
  output [9:0] larger,
  output [9:0] smaller
);

  wire [10:0] real_abs = real_part[10] ? -real_part : real_part;
  wire [10:0] imag_abs = imag_part[10] ? -imag_part : imag_part;

  reg [9:0] larger_reg;
  reg [9:0] smaller_reg;

  always @(posedge clk) begin
    if (real_abs >= imag_abs) begin
      larger_reg <= real_abs[9:0];
      smaller_reg <= imag_abs[9:0];
    end else begin
      larger_reg <= imag_abs[9:0];
      smaller_reg <= real_abs[9:0];
    end
  end

  assign larger = larger_reg;
  assign smaller = smaller_reg;

endmodule
