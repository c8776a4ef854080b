module halfband_fs8 #(
  parameter STREAMS = 1,
  parameter signed [17:0] TAP0 = 18'sd0,
  parameter signed [17:0] TAP2 = 18'sd0,
  parameter signed [17:0] TAP4 = 18'sd0
) (
  input clk,
  input rst_n,
  input in_valid,
  input signed [13:0] in0_i,
  input signed [13:0] in0_q,
  input signed [13:0] in1_i,
  input signed [13:0] in1_q,
  output reg out_valid,
  output reg out_stream,
  output reg signed [13:0] plus_i,
  output reg signed [13:0] plus_q,
  output reg signed [13:0] minus_i,
  output reg signed [13:0] minus_q
);

  // 2^16 / sqrt(2) to 5 signed digits: the centre tap turned by an odd
  // multiple of pi / 4
  localparam signed [17:0] CENTRE = 18'sd46336;
  localparam signed [33:0] ROUND = 34'sd65536;
  localparam ISSUES = 6 * STREAMS;

  localparam [2:0] OP_CENTRE = 3'd0;
  localparam [2:0] OP_TAP2 = 3'd1;
  localparam [2:0] OP_TAP4 = 3'd2;
  localparam [2:0] OP_TAP6 = 3'd3;
  localparam [2:0] OP_TAP8 = 3'd4;
  localparam [2:0] OP_TAP10 = 3'd5;
  localparam [2:0] OP_NEWEST = 3'd6;

  integer n;

  // every flop takes the reset a cycle late from this register, which keeps
  // rst_n off the long paths
  reg delayed_reset_n;

  always @(posedge clk) begin
    delayed_reset_n <= rst_n;
  end

  // sample parity and output turn, shared by the streams
  reg odd;
  reg [1:0] turn;
  wire take_even = in_valid & ~odd;
  wire take_odd = in_valid & odd;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      odd <= 1'b0;
      turn <= 2'd0;
    end else begin
      if (in_valid)
        odd <= ~odd;
      if (take_even)
        turn <= turn + 2'd1;
    end
  end

  // delay lines, one per stream for both rotations; entry e of stream s at
  // bits 14e of the stream's slice, entry 0 the newest
  reg [70 * STREAMS - 1:0] even_i;
  reg [70 * STREAMS - 1:0] even_q;
  reg [28 * STREAMS - 1:0] odd_i;
  reg [28 * STREAMS - 1:0] odd_q;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      even_i <= {70 * STREAMS{1'b0}};
      even_q <= {70 * STREAMS{1'b0}};
    end else if (take_even) begin
      for (n = 0; n < STREAMS; n = n + 1) begin
        even_i[70 * n +: 70] <= {even_i[70 * n +: 56], (n == 0) ? in0_i : in1_i};
        even_q[70 * n +: 70] <= {even_q[70 * n +: 56], (n == 0) ? in0_q : in1_q};
      end
    end
  end

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      odd_i <= {28 * STREAMS{1'b0}};
      odd_q <= {28 * STREAMS{1'b0}};
    end else if (take_odd) begin
      for (n = 0; n < STREAMS; n = n + 1) begin
        odd_i[28 * n +: 28] <= {odd_i[28 * n +: 14], (n == 0) ? in0_i : in1_i};
        odd_q[28 * n +: 28] <= {odd_q[28 * n +: 14], (n == 0) ? in0_q : in1_q};
      end
    end
  end

  // newest samples: stream 0 as it arrives, stream 1 one cycle later
  reg newest_second;

  always @(posedge clk) begin
    if (!delayed_reset_n)
      newest_second <= 1'b0;
    else
      newest_second <= take_even & (STREAMS > 1);
  end

  wire newest = take_even | newest_second;
  wire signed [13:0] newest_i = newest_second ? in1_i : in0_i;
  wire signed [13:0] newest_q = newest_second ? in1_q : in0_q;
  wire [1:0] newest_turn = newest_second ? turn - 2'd1 : turn;

  // partial sums of the next output, six operands per stream. The centre
  // comes first because the odd line is the first to move.
  reg issuing;
  reg [3:0] issue_index;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      issuing <= 1'b0;
      issue_index <= 4'd0;
    end else if (take_even) begin
      issuing <= 1'b1;
      issue_index <= 4'd0;
    end else if (issuing) begin
      if (issue_index == ISSUES - 1)
        issuing <= 1'b0;
      issue_index <= issue_index + 4'd1;
    end
  end

  wire issue_stream = (STREAMS > 1) && (issue_index >= 4'd6);
  wire [2:0] issue_op = issue_stream ? issue_index[2:0] - 3'd6 : issue_index[2:0];
  wire [70 * STREAMS - 1:0] line_i = even_i >> (issue_stream ? 70 : 0);
  wire [70 * STREAMS - 1:0] line_q = even_q >> (issue_stream ? 70 : 0);
  wire [28 * STREAMS - 1:0] odd_line_i = odd_i >> (issue_stream ? 28 : 0);
  wire [28 * STREAMS - 1:0] odd_line_q = odd_q >> (issue_stream ? 28 : 0);
  wire signed [13:0] centre_i = odd_line_i[27:14];
  wire signed [13:0] centre_q = odd_line_q[27:14];

  reg operand_valid;
  reg [2:0] operand_op;
  reg operand_stream;
  reg [1:0] operand_turn;
  reg signed [14:0] operand_i;
  reg signed [14:0] operand_q;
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
    else if (issue_op == OP_CENTRE)
      operand_tap <= 2'd3;
    else if ((issue_op == OP_TAP2) | (issue_op == OP_TAP8))
      operand_tap <= 2'd1;
    else if ((issue_op == OP_TAP4) | (issue_op == OP_TAP6))
      operand_tap <= 2'd2;
    else
      operand_tap <= 2'd0;
  end

  always @(posedge clk) begin
    operand_op <= issue_op;
    operand_stream <= issue_stream;
    operand_turn <= turn;
    case (issue_op)
      OP_CENTRE: begin
        operand_i <= centre_i + centre_q;
        operand_q <= centre_i - centre_q;
      end
      OP_TAP2: begin
        operand_i <= $signed(line_i[13:0]);
        operand_q <= $signed(line_q[13:0]);
      end
      OP_TAP4: begin
        operand_i <= $signed(line_i[27:14]);
        operand_q <= $signed(line_q[27:14]);
      end
      OP_TAP6: begin
        operand_i <= $signed(line_i[41:28]);
        operand_q <= $signed(line_q[41:28]);
      end
      OP_TAP8: begin
        operand_i <= $signed(line_i[55:42]);
        operand_q <= $signed(line_q[55:42]);
      end
      default: begin
        operand_i <= $signed(line_i[69:56]);
        operand_q <= $signed(line_q[69:56]);
      end
    endcase
  end

  // At one input sample in three cycles a run's operands never share a cycle
  // with a newest sample, so the operand register's own valid picks between
  // them. That keeps the input valid and the parity, both on wide enables,
  // off the multiplier.
  wire signed [14:0] multiply_i = operand_valid ? operand_i : newest_i;
  wire signed [14:0] multiply_q = operand_valid ? operand_q : newest_q;
  wire signed [32:0] product_i;
  wire signed [32:0] product_q;

  tap_multiplier #(
    .TAP0(TAP0),
    .TAP1(TAP2),
    .TAP2(TAP4),
    .TAP3(CENTRE)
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
    .TAP3(CENTRE)
  ) u_multiply_q (
    .clk(clk),
    .operand(multiply_q),
    .select(operand_tap),
    .product(product_q)
  );

  // Each product pair adds to the four sums (plus real, plus imaginary,
  // minus real, minus imaginary) as a {negate, use q} code. Taps 0, 4 and 8
  // weigh +-1, taps 2, 6 and 10 weigh -+j, the centre (-1 +- j), and the
  // output turn j^m or (-j)^m is applied to the codes.
  function [7:0] contribution;
    input [2:0] op;
    case (op)
      OP_TAP2: contribution = 8'b01_10_11_00;
      OP_TAP4: contribution = 8'b10_11_10_11;
      OP_TAP6: contribution = 8'b11_00_01_10;
      OP_TAP8: contribution = 8'b00_01_00_01;
      OP_TAP10: contribution = 8'b01_10_11_00;
      OP_CENTRE: contribution = 8'b10_01_11_10;
      default: contribution = 8'b00_01_00_01;
    endcase
  endfunction

  function [3:0] rotate;
    input [1:0] quarter;
    input [1:0] real_code;
    input [1:0] imaginary_code;
    case (quarter)
      2'd0: rotate = {real_code, imaginary_code};
      2'd1: rotate = {imaginary_code ^ 2'b10, real_code};
      2'd2: rotate = {real_code ^ 2'b10, imaginary_code ^ 2'b10};
      default: rotate = {imaginary_code, real_code ^ 2'b10};
    endcase
  endfunction

  reg multiply_valid;
  reg [2:0] multiply_op;
  reg multiply_stream;
  reg [1:0] multiply_turn;

  always @(posedge clk) begin
    if (!delayed_reset_n)
      multiply_valid <= 1'b0;
    else
      multiply_valid <= newest | operand_valid;
  end

  always @(posedge clk) begin
    multiply_op <= newest ? OP_NEWEST : operand_op;
    multiply_stream <= (STREAMS > 1) & (newest ? newest_second : operand_stream);
    multiply_turn <= newest ? newest_turn : operand_turn;
  end

  wire [7:0] multiply_codes = contribution(multiply_op);
  wire [3:0] plus_codes = rotate(multiply_turn, multiply_codes[7:6], multiply_codes[5:4]);
  wire [3:0] minus_codes = rotate(2'd0 - multiply_turn, multiply_codes[3:2], multiply_codes[1:0]);

  reg sum_valid;
  reg sum_newest;
  reg sum_stream;
  reg [7:0] sum_codes;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      sum_valid <= 1'b0;
      sum_newest <= 1'b0;
    end else begin
      sum_valid <= multiply_valid;
      sum_newest <= multiply_valid & (multiply_op == OP_NEWEST);
    end
  end

  always @(posedge clk) begin
    sum_stream <= multiply_stream;
    sum_codes <= {plus_codes, minus_codes};
  end

  // Copies of the stream and the codes select the adders' operands, which
  // halves the load on each. They load only with a valid product, which keeps
  // synthesis from merging them with the first, and only valid sums are used.
  // The product selects are split again between a copy and its complement.
  reg pick_stream;
  reg [7:0] pick_codes;
  reg [7:0] pick_codes_n;

  always @(posedge clk) begin
    if (multiply_valid) begin
      pick_stream <= multiply_stream;
      pick_codes <= {plus_codes, minus_codes};
      pick_codes_n <= ~{plus_codes, minus_codes};
    end
  end

  function [33:0] pick;
    input select;
    input select_n;
    input [32:0] value_i;
    input [32:0] value_q;
    begin
      pick[16:0] = select ? value_q[16:0] : value_i[16:0];
      pick[33:17] = select_n ? {value_i[32], value_i[32:17]} : {value_q[32], value_q[32:17]};
    end
  endfunction

  // Accumulators hold the rounding term from reset and again from the cycle
  // in which their result is taken, so a partial sum starts without a
  // select in front of the adder.
  reg signed [33:0] sum_plus_i [0:STREAMS - 1];
  reg signed [33:0] sum_plus_q [0:STREAMS - 1];
  reg signed [33:0] sum_minus_i [0:STREAMS - 1];
  reg signed [33:0] sum_minus_q [0:STREAMS - 1];
  reg result_ready;
  reg result_stream;

  wire signed [33:0] base_plus_i = sum_plus_i[pick_stream];
  wire signed [33:0] base_plus_q = sum_plus_q[pick_stream];
  wire signed [33:0] base_minus_i = sum_minus_i[pick_stream];
  wire signed [33:0] base_minus_q = sum_minus_q[pick_stream];
  wire signed [33:0] pick_plus_i = pick(pick_codes[6], pick_codes_n[6], product_i, product_q);
  wire signed [33:0] pick_plus_q = pick(pick_codes[4], pick_codes_n[4], product_i, product_q);
  wire signed [33:0] pick_minus_i = pick(pick_codes[2], pick_codes_n[2], product_i, product_q);
  wire signed [33:0] pick_minus_q = pick(pick_codes[0], pick_codes_n[0], product_i, product_q);
  wire signed [33:0] next_plus_i = base_plus_i + (pick_plus_i ^ {34{sum_codes[7]}}) + {33'd0, sum_codes[7]};
  wire signed [33:0] next_plus_q = base_plus_q + (pick_plus_q ^ {34{sum_codes[5]}}) + {33'd0, sum_codes[5]};
  wire signed [33:0] next_minus_i = base_minus_i + (pick_minus_i ^ {34{sum_codes[3]}}) + {33'd0, sum_codes[3]};
  wire signed [33:0] next_minus_q = base_minus_q + (pick_minus_q ^ {34{sum_codes[1]}}) + {33'd0, sum_codes[1]};

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      for (n = 0; n < STREAMS; n = n + 1) begin
        sum_plus_i[n] <= ROUND;
        sum_plus_q[n] <= ROUND;
        sum_minus_i[n] <= ROUND;
        sum_minus_q[n] <= ROUND;
      end
    end else begin
      if (sum_valid) begin
        sum_plus_i[sum_stream] <= next_plus_i;
        sum_plus_q[sum_stream] <= next_plus_q;
        sum_minus_i[sum_stream] <= next_minus_i;
        sum_minus_q[sum_stream] <= next_minus_q;
      end
      if (result_ready) begin
        sum_plus_i[result_stream] <= ROUND;
        sum_plus_q[result_stream] <= ROUND;
        sum_minus_i[result_stream] <= ROUND;
        sum_minus_q[result_stream] <= ROUND;
      end
    end
  end

  // round and saturate to 14 bits

  always @(posedge clk) begin
    if (!delayed_reset_n)
      result_ready <= 1'b0;
    else
      result_ready <= sum_newest;
  end

  always @(posedge clk) begin
    result_stream <= sum_stream;
  end

  function [13:0] saturate;
    input [33:0] value;
    if ((value[33:30] == 4'b0000) | (value[33:30] == 4'b1111))
      saturate = value[30:17];
    else if (value[33])
      saturate = 14'b10000000000000;
    else
      saturate = 14'b01111111111111;
  endfunction

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      out_valid <= 1'b0;
      out_stream <= 1'b0;
      plus_i <= 14'sd0;
      plus_q <= 14'sd0;
      minus_i <= 14'sd0;
      minus_q <= 14'sd0;
    end else begin
      out_valid <= result_ready;
      if (result_ready) begin
        out_stream <= result_stream;
        plus_i <= saturate(sum_plus_i[result_stream]);
        plus_q <= saturate(sum_plus_q[result_stream]);
        minus_i <= saturate(sum_minus_i[result_stream]);
        minus_q <= saturate(sum_minus_q[result_stream]);
      end
    end
  end

endmodule
