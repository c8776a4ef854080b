module halfband_hb1 (
  input clk,
  input rst_n,
  input in_valid,
  input signed [12:0] in_i,
  input signed [12:0] in_q,
  output reg out_valid,
  output reg signed [13:0] out_i,
  output reg signed [13:0] out_q
);

  // taps scaled by 2^17; the centre tap 2^16 is a shift
  localparam signed [17:0] TAP0 = -18'sd470;
  localparam signed [17:0] TAP2 = 18'sd2656;
  localparam signed [17:0] TAP4 = -18'sd9440;
  localparam signed [17:0] TAP6 = 18'sd40000;
  localparam signed [32:0] ROUND = 33'sd32768;

  integer n;

  // every flop takes the reset a cycle late from this register, which keeps
  // rst_n off the long paths
  reg delayed_reset_n;

  always @(posedge clk) begin
    delayed_reset_n <= rst_n;
  end

  // sample parity
  reg odd;
  wire take_even = in_valid & ~odd;
  wire take_odd = in_valid & odd;

  always @(posedge clk) begin
    if (!delayed_reset_n)
      odd <= 1'b0;
    else if (in_valid)
      odd <= ~odd;
  end

  // delay lines
  reg signed [12:0] even_i [0:6];
  reg signed [12:0] even_q [0:6];
  reg signed [12:0] odd_i [0:3];
  reg signed [12:0] odd_q [0:3];

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      for (n = 0; n < 7; n = n + 1) begin
        even_i[n] <= 13'sd0;
        even_q[n] <= 13'sd0;
      end
    end else if (take_even) begin
      even_i[0] <= in_i;
      even_q[0] <= in_q;
      for (n = 1; n < 7; n = n + 1) begin
        even_i[n] <= even_i[n - 1];
        even_q[n] <= even_q[n - 1];
      end
    end
  end

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      for (n = 0; n < 4; n = n + 1) begin
        odd_i[n] <= 13'sd0;
        odd_q[n] <= 13'sd0;
      end
    end else if (take_odd) begin
      odd_i[0] <= in_i;
      odd_q[0] <= in_q;
      for (n = 1; n < 4; n = n + 1) begin
        odd_i[n] <= odd_i[n - 1];
        odd_q[n] <= odd_q[n - 1];
      end
    end
  end

  // partial sum of the next output: pairs 2 and 12, 4 and 10, 6 and 8, then tap 14
  reg issuing;
  reg [1:0] issue_index;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      issuing <= 1'b0;
      issue_index <= 2'd0;
    end else if (take_even) begin
      issuing <= 1'b1;
      issue_index <= 2'd0;
    end else if (issuing) begin
      if (issue_index == 2'd3)
        issuing <= 1'b0;
      issue_index <= issue_index + 2'd1;
    end
  end

  reg operand_valid;
  reg signed [13:0] operand_i;
  reg signed [13:0] operand_q;
  reg [1:0] operand_tap;

  always @(posedge clk) begin
    if (!delayed_reset_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= issuing;
  end

  // the tap select rests at tap 0 between runs, which is the newest
  // sample's tap, so the multiplier needs no select of its own
  always @(posedge clk) begin
    if (!issuing)
      operand_tap <= 2'd0;
    else if (issue_index == 2'd3)
      operand_tap <= 2'd0;
    else
      operand_tap <= issue_index + 2'd1;
  end

  always @(posedge clk) begin
    case (issue_index)
      2'd0: begin
        operand_i <= even_i[0] + even_i[5];
        operand_q <= even_q[0] + even_q[5];
      end
      2'd1: begin
        operand_i <= even_i[1] + even_i[4];
        operand_q <= even_q[1] + even_q[4];
      end
      2'd2: begin
        operand_i <= even_i[2] + even_i[3];
        operand_q <= even_q[2] + even_q[3];
      end
      default: begin
        operand_i <= even_i[6];
        operand_q <= even_q[6];
      end
    endcase
  end

  // Newest sample or operand. At one input sample in three cycles a run's
  // operands never share a cycle with a newest sample, so the operand
  // register's own valid picks between them. That keeps the input valid and
  // the parity, both on wide enables, off the multiplier.
  wire signed [14:0] multiply_i = operand_valid ? operand_i : in_i;
  wire signed [14:0] multiply_q = operand_valid ? operand_q : in_q;
  wire signed [32:0] product_i;
  wire signed [32:0] product_q;

  tap_multiplier #(
    .TAP0(TAP0),
    .TAP1(TAP2),
    .TAP2(TAP4),
    .TAP3(TAP6)
  ) u_multiply_i (
    .clk(clk),
    .operand(multiply_i),
    .select(operand_tap),
    .product(product_i)
  );

  tap_multiplier #(
    .TAP0(TAP0),
    .TAP1(TAP2),
    .TAP2(TAP4),
    .TAP3(TAP6)
  ) u_multiply_q (
    .clk(clk),
    .operand(multiply_q),
    .select(operand_tap),
    .product(product_q)
  );

  reg [1:0] multiply_valid;
  reg [1:0] multiply_newest;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      multiply_valid <= 2'd0;
      multiply_newest <= 2'd0;
    end else begin
      multiply_valid <= {multiply_valid[0], take_even | operand_valid};
      multiply_newest <= {multiply_newest[0], take_even};
    end
  end

  // Accumulate; the centre tap joins with the newest sample. The
  // accumulator returns to the rounding term in the cycle its result is
  // taken, so a partial sum starts without a select in front of the adder.
  reg signed [32:0] accumulator_i;
  reg signed [32:0] accumulator_q;
  reg result_ready;
  wire signed [32:0] centre_i = multiply_newest[1] ? $signed({odd_i[3], 16'd0}) : 33'sd0;
  wire signed [32:0] centre_q = multiply_newest[1] ? $signed({odd_q[3], 16'd0}) : 33'sd0;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      accumulator_i <= ROUND;
      accumulator_q <= ROUND;
      result_ready <= 1'b0;
    end else begin
      if (multiply_valid[1]) begin
        accumulator_i <= accumulator_i + product_i + centre_i;
        accumulator_q <= accumulator_q + product_q + centre_q;
      end
      if (result_ready) begin
        accumulator_i <= ROUND;
        accumulator_q <= ROUND;
      end
      result_ready <= multiply_newest[1];
    end
  end

  // The mixer output never exceeds 2895, so the result stays within 7539
  // and needs no saturation.
  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      out_valid <= 1'b0;
      out_i <= 14'sd0;
      out_q <= 14'sd0;
    end else begin
      out_valid <= result_ready;
      if (result_ready) begin
        out_i <= accumulator_i[29:16];
        out_q <= accumulator_q[29:16];
      end
    end
  end

endmodule
