module nco_mixer (
  input clk,
  input rst_n,
  input in_valid,
  input [11:0] in_i,
  input [11:0] in_q,
  input [23:0] nco_step,
  output reg out_valid,
  output reg signed [12:0] out_i,
  output reg signed [12:0] out_q
);

  // phase 0 of the half-step table: sin = T[0], cos = T[127]
  localparam [10:0] SINE_AT_ZERO = 11'd13;
  localparam [10:0] COSINE_AT_ZERO = 11'd2047;

  // The phase and the input register take rst_n as it comes, because they
  // see in_valid in the first cycle after a reset. The rest take it a cycle
  // late from a register, which keeps rst_n off the long paths.
  reg delayed_reset_n;

  always @(posedge clk) begin
    delayed_reset_n <= rst_n;
  end

  // the step is registered first, because it comes from the register block
  reg [23:0] step;
  reg [23:0] phase;

  always @(posedge clk) begin
    step <= nco_step;
  end

  always @(posedge clk) begin
    if (!rst_n)
      phase <= 24'd0;
    else if (in_valid)
      phase <= phase + step;
  end

  // The table is read ahead of the sample, since the next phase is known
  // once the previous sample is taken.
  wire [8:0] sine_phase = phase[23:15];
  wire [8:0] cosine_phase = phase[23:15] + 9'd128;
  wire [6:0] sine_address = sine_phase[7] ? ~sine_phase[6:0] : sine_phase[6:0];
  wire [6:0] cosine_address = cosine_phase[7] ? ~cosine_phase[6:0] : cosine_phase[6:0];
  wire [10:0] sine_lookup;
  wire [10:0] cosine_lookup;

  nco_sine_table u_sine_table (
    .address(sine_address),
    .magnitude(sine_lookup)
  );

  nco_sine_table u_cosine_table (
    .address(cosine_address),
    .magnitude(cosine_lookup)
  );

  reg [10:0] sine_magnitude;
  reg [10:0] cosine_magnitude;
  reg sine_negative;
  reg cosine_negative;
  reg signed [11:0] sine;
  reg signed [11:0] cosine;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      sine_magnitude <= SINE_AT_ZERO;
      cosine_magnitude <= COSINE_AT_ZERO;
      sine_negative <= 1'b0;
      cosine_negative <= 1'b0;
      sine <= {1'b0, SINE_AT_ZERO};
      cosine <= {1'b0, COSINE_AT_ZERO};
    end else begin
      sine_magnitude <= sine_lookup;
      cosine_magnitude <= cosine_lookup;
      sine_negative <= sine_phase[8];
      cosine_negative <= cosine_phase[8];
      sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
      cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
    end
  end

  // A copy of the cosine for the Q products halves the load on each bit. It
  // loads only with an input sample, which keeps synthesis from merging it
  // with the first, and holds the value in the one cycle that the products
  // are taken.
  reg signed [11:0] cosine_copy;

  always @(posedge clk) begin
    if (!delayed_reset_n)
      cosine_copy <= {1'b0, COSINE_AT_ZERO};
    else if (in_valid)
      cosine_copy <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  end

  // input register
  reg sample_valid;
  reg signed [11:0] sample_i;
  reg signed [11:0] sample_q;

  always @(posedge clk) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      sample_i <= in_i;
      sample_q <= in_q;
    end
  end

  // A second copy for the cosine products halves the load on each sample
  // bit. It loads every cycle, which keeps synthesis from merging it with the
  // first, and holds the sample in the one cycle that the products are taken.
  reg signed [11:0] copy_i;
  reg signed [11:0] copy_q;

  always @(posedge clk) begin
    copy_i <= in_i;
    copy_q <= in_q;
  end

  // multiply, first stage, on 6-bit halves of the table value
  wire signed [6:0] cosine_low = $signed({1'b0, cosine[5:0]});
  wire signed [5:0] cosine_high = cosine[11:6];
  wire signed [6:0] sine_low = $signed({1'b0, sine[5:0]});
  wire signed [5:0] sine_high = sine[11:6];
  wire signed [6:0] cosine_copy_low = $signed({1'b0, cosine_copy[5:0]});
  wire signed [5:0] cosine_copy_high = cosine_copy[11:6];

  reg product_valid;
  reg signed [18:0] ic_low;
  reg signed [17:0] ic_high;
  reg signed [18:0] qs_low;
  reg signed [17:0] qs_high;
  reg signed [18:0] is_low;
  reg signed [17:0] is_high;
  reg signed [18:0] qc_low;
  reg signed [17:0] qc_high;

  always @(posedge clk) begin
    if (!delayed_reset_n)
      product_valid <= 1'b0;
    else
      product_valid <= sample_valid;
  end

  always @(posedge clk) begin
    ic_low <= copy_i * cosine_low;
    ic_high <= copy_i * cosine_high;
    qs_low <= sample_q * sine_low;
    qs_high <= sample_q * sine_high;
    is_low <= sample_i * sine_low;
    is_high <= sample_i * sine_high;
    qc_low <= copy_q * cosine_copy_low;
    qc_high <= copy_q * cosine_copy_high;
  end

  // multiply, second stage, and rounding
  wire signed [24:0] mixed_i = ($signed({ic_high, 6'd0}) - $signed({qs_high, 6'd0})) + ic_low - qs_low + 25'sd1024;
  wire signed [24:0] mixed_q = ($signed({is_high, 6'd0}) + $signed({qc_high, 6'd0})) + is_low + qc_low + 25'sd1024;

  always @(posedge clk) begin
    if (!delayed_reset_n) begin
      out_valid <= 1'b0;
      out_i <= 13'sd0;
      out_q <= 13'sd0;
    end else begin
      out_valid <= product_valid;
      if (product_valid) begin
        out_i <= mixed_i[23:11];
        out_q <= mixed_q[23:11];
      end
    end
  end

endmodule
