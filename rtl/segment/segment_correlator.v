module segment_correlator #(
  parameter CORR_TAPS = 8
) (
  input clk,
  input rst_n,
  input test_mode,
  input start,
  input [2:0] align,
  input aligned,
  input warm,
  input [63:0] history_rdata,
  input [63:0] fill_word,
  output [9:0] stf_magnitude,
  output [11:0] ltf_magnitude
);

  localparam LANES = CORR_TAPS;
  localparam PAIRS = (LANES + 1) / 2;
  localparam QUADS = (PAIRS + 3) / 4;

  // sample offsets after start, one bit a cycle
  reg [18:1] active;
  reg [2:0] align_hold;
  reg aligned_hold;
  reg warm_hold;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 18'd0;
      align_hold <= 3'd0;
      aligned_hold <= 1'b0;
      warm_hold <= 1'b0;
    end else begin
      active <= {active[17:1], start};
      if (start) begin
        align_hold <= align;
        aligned_hold <= aligned;
        warm_hold <= warm;
      end
    end
  end

  // tap cycle of each stage: 0 to 9 while in use, 15 idle
  reg [3:0] cycle_tap;
  reg [3:0] cycle_a;
  reg [3:0] cycle_b;
  reg [3:0] cycle_c;
  reg [3:0] cycle_d;
  reg [3:0] cycle_e;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle_tap <= 4'd15;
      cycle_a <= 4'd15;
      cycle_b <= 4'd15;
      cycle_c <= 4'd15;
      cycle_d <= 4'd15;
      cycle_e <= 4'd15;
    end else begin
      if (active[3])
        cycle_tap <= 4'd0;
      else if (cycle_tap != 4'd15)
        cycle_tap <= (cycle_tap == 4'd9) ? 4'd15 : cycle_tap + 4'd1;
      cycle_a <= cycle_tap;
      cycle_b <= cycle_a;
      cycle_c <= cycle_b;
      cycle_d <= cycle_c;
      cycle_e <= cycle_d;
    end
  end

  // the datapath below runs on a clock that stops between samples
  wire datapath_enable = |active[18:2];
  wire tap_clk;

  clock_gate u_tap_clock_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(test_mode),
    .gated_clk(tap_clk)
  );

  // word stream: 7, 6, 7, 6, 5, 4, 3, 2, 1, 0 of the window; words from the
  // SRAM read as zero until the history is full
  wire [63:0] sram_word = warm_hold ? history_rdata : 64'd0;
  reg [63:0] word_now;
  reg [63:0] word_before;

  always @(posedge tap_clk) begin
    if (|active[11:2]) begin
      word_now <= sram_word;
      word_before <= word_now;
    end
  end

  // aligned word: 8 samples starting at sample align of the current word. Word 7
  // is taken from the fill word, which holds the current sample from offset 3 on:
  // as the lower word when the window is aligned, else as the upper word of word 7.
  wire word_7 = active[3] | active[5];
  wire [63:0] word_lower = (word_7 & aligned_hold) ? fill_word : word_now;
  wire [63:0] word_upper = word_7 ? fill_word : word_before;
  wire [127:0] word_pair = {word_upper, word_lower};
  reg [63:0] aligned_now;
  reg [63:0] aligned_before;

  always @(posedge tap_clk) begin
    if (|active[12:3]) begin
      aligned_now <= word_pair[{1'b0, align_hold, 3'b000} +: 64];
      aligned_before <= aligned_now;
    end
  end

  // even tap cycles take group samples CORR_TAPS to 15 from the upper aligned
  // word; odd cycles take samples 0 to CORR_TAPS - 1 from both
  wire second_half = ~cycle_tap[0];
  wire [127:0] group_samples = {aligned_before, aligned_now};
  wire [7*LANES-1:0] lane_real;
  wire [7*LANES-1:0] lane_imag;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : taps
      wire [7:0] first_sample = group_samples[8*lane +: 8];
      wire [7:0] second_sample;
      if (LANES + lane < 16) begin : upper
        assign second_sample = aligned_now[8*(LANES+lane-8) +: 8];
      end else begin : empty
        assign second_sample = 8'd0;
      end
      wire [7:0] lane_sample = second_half ? second_sample : first_sample;
      wire [5:0] lane_reference;

      segment_reference #(
        .CORR_TAPS(CORR_TAPS),
        .LANE(lane)
      ) u_reference (
        .cycle(cycle_tap),
        .tap(lane_reference)
      );

      segment_tap u_tap (
        .clk(tap_clk),
        .sample(lane_sample),
        .reference(lane_reference),
        .real_part(lane_real[7*lane +: 7]),
        .imag_part(lane_imag[7*lane +: 7])
      );
    end
  endgenerate

  // adder tree: pairs, then quads, then the cycle sum
  genvar pair;
  genvar quad;
  wire [32*QUADS-1:0] pair_real;
  wire [32*QUADS-1:0] pair_imag;

  generate
    for (pair = 0; pair < 4 * QUADS; pair = pair + 1) begin : pairs
      if (2 * pair + 1 < LANES) begin : both
        wire signed [6:0] real_low = lane_real[14*pair +: 7];
        wire signed [6:0] imag_low = lane_imag[14*pair +: 7];
        wire signed [6:0] real_high = lane_real[14*pair+7 +: 7];
        wire signed [6:0] imag_high = lane_imag[14*pair+7 +: 7];
        reg signed [7:0] real_sum;
        reg signed [7:0] imag_sum;

        always @(posedge tap_clk) begin
          real_sum <= real_low + real_high;
          imag_sum <= imag_low + imag_high;
        end

        assign pair_real[8*pair +: 8] = real_sum;
        assign pair_imag[8*pair +: 8] = imag_sum;
      end else if (2 * pair < LANES) begin : single
        wire signed [6:0] real_low = lane_real[14*pair +: 7];
        wire signed [6:0] imag_low = lane_imag[14*pair +: 7];
        reg signed [7:0] real_sum;
        reg signed [7:0] imag_sum;

        always @(posedge tap_clk) begin
          real_sum <= real_low;
          imag_sum <= imag_low;
        end

        assign pair_real[8*pair +: 8] = real_sum;
        assign pair_imag[8*pair +: 8] = imag_sum;
      end else begin : unused
        assign pair_real[8*pair +: 8] = 8'd0;
        assign pair_imag[8*pair +: 8] = 8'd0;
      end
    end
  endgenerate

  wire [10*QUADS-1:0] tree_real;
  wire [10*QUADS-1:0] tree_imag;

  generate
    for (quad = 0; quad < QUADS; quad = quad + 1) begin : quads
      wire signed [9:0] real_0 = {{2{pair_real[32*quad+7]}}, pair_real[32*quad +: 8]};
      wire signed [9:0] imag_0 = {{2{pair_imag[32*quad+7]}}, pair_imag[32*quad +: 8]};
      wire signed [9:0] real_1 = {{2{pair_real[32*quad+15]}}, pair_real[32*quad+8 +: 8]};
      wire signed [9:0] imag_1 = {{2{pair_imag[32*quad+15]}}, pair_imag[32*quad+8 +: 8]};
      wire signed [9:0] real_2 = {{2{pair_real[32*quad+23]}}, pair_real[32*quad+16 +: 8]};
      wire signed [9:0] imag_2 = {{2{pair_imag[32*quad+23]}}, pair_imag[32*quad+16 +: 8]};
      wire signed [9:0] real_3 = {{2{pair_real[32*quad+31]}}, pair_real[32*quad+24 +: 8]};
      wire signed [9:0] imag_3 = {{2{pair_imag[32*quad+31]}}, pair_imag[32*quad+24 +: 8]};
      reg signed [9:0] real_sum;
      reg signed [9:0] imag_sum;

      always @(posedge tap_clk) begin
        real_sum <= real_0 + real_1 + real_2 + real_3;
        imag_sum <= imag_0 + imag_1 + imag_2 + imag_3;
      end

      assign tree_real[10*quad +: 10] = real_sum;
      assign tree_imag[10*quad +: 10] = imag_sum;
    end
  endgenerate

  wire signed [10:0] tree_real_0 = {tree_real[9], tree_real[9:0]};
  wire signed [10:0] tree_imag_0 = {tree_imag[9], tree_imag[9:0]};
  wire signed [10:0] tree_real_1;
  wire signed [10:0] tree_imag_1;

  generate
    if (QUADS > 1) begin : two_quads
      assign tree_real_1 = {tree_real[19], tree_real[19:10]};
      assign tree_imag_1 = {tree_imag[19], tree_imag[19:10]};
    end else begin : one_quad
      assign tree_real_1 = 11'sd0;
      assign tree_imag_1 = 11'sd0;
    end
  endgenerate

  wire signed [10:0] cycle_real = tree_real_0 + tree_real_1;
  wire signed [10:0] cycle_imag = tree_imag_0 + tree_imag_1;

  // group sum over the two tap cycles of a group
  reg signed [10:0] first_real;
  reg signed [10:0] first_imag;
  reg signed [10:0] group_real;
  reg signed [10:0] group_imag;
  wire stage_c_busy = (cycle_c != 4'd15);

  always @(posedge tap_clk) begin
    if (stage_c_busy & ~cycle_c[0]) begin
      first_real <= cycle_real;
      first_imag <= cycle_imag;
    end
    if (stage_c_busy & cycle_c[0]) begin
      group_real <= first_real + cycle_real;
      group_imag <= first_imag + cycle_imag;
    end
  end

  // magnitudes: STF to its own register, LTF quarters summed
  wire [9:0] larger;
  wire [9:0] smaller;

  segment_magnitude u_magnitude (
    .clk(tap_clk),
    .real_part(group_real),
    .imag_part(group_imag),
    .larger(larger),
    .smaller(smaller)
  );

  wire [9:0] group_magnitude = larger + {2'b00, smaller[9:2]} + {3'b000, smaller[9:3]};
  reg [9:0] stf_result;
  reg [11:0] ltf_result;

  always @(posedge tap_clk) begin
    if (cycle_e == 4'd1)
      stf_result <= group_magnitude;
    if (cycle_e == 4'd3)
      ltf_result <= {2'b00, group_magnitude};
    if ((cycle_e == 4'd5) | (cycle_e == 4'd7) | (cycle_e == 4'd9))
      ltf_result <= ltf_result + {2'b00, group_magnitude};
  end

  assign stf_magnitude = stf_result;
  assign ltf_magnitude = ltf_result;

endmodule
