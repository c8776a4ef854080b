module decoder_front (
  input clk,
  input rst_n,
  input start,
  input exit_valid,
  input [15:0] exit_index,
  input [11:0] exit_i,
  input [11:0] exit_q,
  input ltf_accepted,
  input [15:0] ltf_start,
  input c64_valid,
  output accumulate,
  output estimate_start,
  input [33:0] sum_re,
  input [33:0] sum_im,
  input normalized,
  input [15:0] normal_re,
  input [15:0] normal_im,
  output frozen,
  output lsig_done,
  output [13:0] mul_a_re,
  output [13:0] mul_a_im,
  output [13:0] mul_b_re,
  output [13:0] mul_b_im,
  output mul_conj,
  output mul_issue,
  output ce_ce,
  output ce_we,
  output [5:0] ce_addr,
  output [27:0] ce_wdata,
  input [27:0] ce_rdata,
  output sym_ce,
  output sym_we,
  output [5:0] sym_addr,
  output [27:0] sym_wdata
);

  localparam STF_FIRST = 6'd16;
  localparam STF_LAST = 6'd47;
  localparam DEROTATION_FIRST = 6'd49;

  reg [5:0] count;
  reg derotating;

  // offset of the leaving sample from the start of the first long symbol
  wire [15:0] offset = exit_index - ltf_start;
  wire signed [15:0] signed_offset = offset;
  wire ring_sample = !ltf_accepted || (signed_offset <= 16'sd127);
  wire window_sample = ltf_accepted && (signed_offset >= 16'sd144) && (signed_offset <= 16'sd207);
  wire fine_run = ltf_accepted && (signed_offset >= 16'sd144);

  wire stf_job = exit_valid && !derotating && (count <= STF_LAST);
  wire rotate_job = exit_valid && derotating && (ring_sample || window_sample);

  // stf job steps: 0 read, 1 write, 2 data, 3 multiply, 8 accumulate, 9 estimate
  reg [9:0] stf_step;
  reg stf_product;
  reg stf_final;

  always @(posedge clk) begin
    if (!rst_n || start)
      stf_step <= 10'd0;
    else
      stf_step <= {stf_step[8:0], stf_job};
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      count <= 6'd0;
      derotating <= 1'b0;
    end else if (exit_valid) begin
      if (count != DEROTATION_FIRST)
        count <= count + 6'd1;
      if (count == DEROTATION_FIRST - 6'd1)
        derotating <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (stf_job) begin
      stf_product <= (count >= STF_FIRST);
      stf_final <= (count == STF_LAST);
    end
  end

  // lag-16 autocorrelation of the short training field, in the shared sum
  wire [29:0] c16_re = sum_re[29:0];
  wire [29:0] c16_im = sum_im[29:0];

  assign accumulate = stf_step[8] && stf_product;

  // the leaving sample and the lag-16 sample stay on the memories' read ports, and the
  // index in its capture register, until the next sample leaves a sample period later
  wire [15:0] index = exit_index;
  wire [13:0] raw_i = {{2{exit_i[11]}}, exit_i};
  wire [13:0] raw_q = {{2{exit_q[11]}}, exit_q};

  assign mul_a_re = stf_step[3] ? raw_i : 14'd0;
  assign mul_a_im = stf_step[3] ? raw_q : 14'd0;
  assign mul_b_re = stf_step[3] ? ce_rdata[27:14] : 14'd0;
  assign mul_b_im = stf_step[3] ? ce_rdata[13:0] : 14'd0;
  assign mul_conj = stf_step[3];
  assign mul_issue = stf_step[3];

  // input gain from the level of the autocorrelation
  reg [29:0] largest;
  reg [3:0] gain;
  reg [4:0] length;
  integer bit_position;

  always @(*) begin
    length = 5'd0;
    for (bit_position = 0; bit_position < 30; bit_position = bit_position + 1)
      if (largest[bit_position])
        length = bit_position[4:0] + 5'd1;
  end

  wire [4:0] headroom = (length < 5'd25) ? (5'd25 - length) : 5'd0;
  wire [3:0] gain_value = (headroom[4:1] > 4'd8) ? 4'd8 : headroom[4:1];
  reg [2:0] gain_step;

  // the bit length of the larger part is that of the OR of both
  wire [29:0] magnitude_re = c16_re[29] ? -c16_re : c16_re;
  wire [29:0] magnitude_im = c16_im[29] ? -c16_im : c16_im;

  always @(posedge clk) begin
    if (!rst_n || start)
      gain_step <= 3'd0;
    else
      gain_step <= {gain_step[1:0], stf_step[9] && stf_final};
  end

  always @(posedge clk) begin
    if (gain_step[0])
      largest <= magnitude_re | magnitude_im;
  end

  always @(posedge clk) begin
    if (!rst_n || start)
      gain <= 4'd0;
    else if (gain_step[2])
      gain <= gain_value;
  end

  // angle estimates: normalize, then the CORDIC in vectoring mode
  reg fine_target;

  assign estimate_start = stf_step[9] && stf_final;

  always @(posedge clk) begin
    if (estimate_start || c64_valid)
      fine_target <= c64_valid;
  end

  reg [21:0] phase;
  reg [21:0] fine_phase;
  reg [21:0] coarse_step;
  reg [21:0] fine_step;
  reg rotating;
  wire cordic_done;
  wire [17:0] cordic_x;
  wire [17:0] cordic_y;
  wire [15:0] cordic_angle;

  // input samples shifted by the gain and limited to 16 bits
  wire signed [19:0] wide_i = {{8{exit_i[11]}}, exit_i};
  wire signed [19:0] wide_q = {{8{exit_q[11]}}, exit_q};
  wire signed [19:0] shifted_i = wide_i <<< gain;
  wire signed [19:0] shifted_q = wide_q <<< gain;
  wire [15:0] limited_i = (shifted_i > 20'sd32767) ? 16'sd32767 : (shifted_i < -20'sd32767) ? -16'sd32767 : shifted_i[15:0];
  wire [15:0] limited_q = (shifted_q > 20'sd32767) ? 16'sd32767 : (shifted_q < -20'sd32767) ? -16'sd32767 : shifted_q[15:0];

  // the phase advances in the cycle after the sample leaves the delay line, and the
  // rotation starts three cycles after it
  reg advance;
  reg advance_run;

  always @(posedge clk) begin
    if (!rst_n || start)
      advance <= 1'b0;
    else
      advance <= exit_valid && derotating;
  end

  always @(posedge clk) begin
    if (exit_valid) begin
      advance_run <= fine_run;
    end
  end

  reg [2:0] rotate_step;
  reg [21:0] total_phase;
  reg [15:0] rotation;
  wire [21:0] negative_phase = -total_phase;
  reg [15:0] scaled_i;
  reg [15:0] scaled_q;

  always @(posedge clk) begin
    if (!rst_n || start)
      rotate_step <= 3'd0;
    else
      rotate_step <= {rotate_step[1:0], rotate_job};
  end

  always @(posedge clk) begin
    if (rotate_job) begin
      scaled_i <= limited_i;
      scaled_q <= limited_q;
    end
    if (advance)
      total_phase <= phase + fine_phase;
    if (rotate_step[1])
      rotation <= negative_phase[21:6];
  end

  wire cordic_start = rotate_step[2] || normalized;

  decoder_cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .start(cordic_start),
    .vectoring(normalized),
    .x_in(normalized ? {{2{normal_re[15]}}, normal_re} : {{2{scaled_i[15]}}, scaled_i}),
    .y_in(normalized ? {{2{normal_im[15]}}, normal_im} : {{2{scaled_q[15]}}, scaled_q}),
    .angle_in(rotation),
    .done(cordic_done),
    .x_out(cordic_x),
    .y_out(cordic_y),
    .angle_out(cordic_angle)
  );

  always @(posedge clk) begin
    if (!rst_n || start)
      rotating <= 1'b0;
    else if (rotate_step[2])
      rotating <= 1'b1;
    else if (normalized)
      rotating <= 1'b0;
  end

  wire angle_done = cordic_done && !rotating;
  wire [21:0] angle_wide = {{6{cordic_angle[15]}}, cordic_angle};

  always @(posedge clk) begin
    if (!rst_n || start) begin
      coarse_step <= 22'd0;
      fine_step <= 22'd0;
    end else if (angle_done) begin
      if (fine_target) begin
        fine_step <= angle_wide;
      end else begin
        coarse_step <= {angle_wide[19:0], 2'd0};
      end
    end
  end

  // phase of the derotation: coarse from the first derotated sample, fine from the L-SIG on;
  // the fine phase takes its start value, 112 increments, as soon as the increment is known,
  // because no sample is derotated between then and the L-SIG
  always @(posedge clk) begin
    if (!rst_n || start) begin
      phase <= 22'd0;
      fine_phase <= 22'd0;
    end else begin
      if (advance)
        phase <= phase + coarse_step;
      if (angle_done && fine_target)
        fine_phase <= {angle_wide[14:0], 7'd0} - {angle_wide[17:0], 4'd0};
      else if (advance && advance_run)
        fine_phase <= fine_phase + fine_step;
    end
  end

  // job of a derotated sample: ring write (ce then sym) or an L-SIG write
  reg ring_job;
  reg window_job;
  reg last_lsig;
  reg [15:0] job_index;

  always @(posedge clk) begin
    if (rotate_job) begin
      ring_job <= ring_sample;
      window_job <= window_sample;
      last_lsig <= (offset == 16'd207);
      job_index <= exit_index;
    end
  end

  wire [17:0] rounded_x = cordic_x + 18'd1;
  wire [17:0] rounded_y = cordic_y + 18'd1;
  wire signed [16:0] half_x = rounded_x[17:1];
  wire signed [16:0] half_y = rounded_y[17:1];
  wire [13:0] limited_x = (half_x > 17'sd4095) ? 14'sd4095 : (half_x < -17'sd4095) ? -14'sd4095 : half_x[13:0];
  wire [13:0] limited_y = (half_y > 17'sd4095) ? 14'sd4095 : (half_y < -17'sd4095) ? -14'sd4095 : half_y[13:0];

  reg [13:0] derotated_i;
  reg [13:0] derotated_q;
  reg [2:0] write_step;
  reg [27:0] previous;
  reg [15:0] last_written;
  reg written_any;
  reg frozen_reg;
  reg lsig_done_reg;

  always @(posedge clk) begin
    if (cordic_done && rotating) begin
      derotated_i <= limited_x;
      derotated_q <= limited_y;
    end
  end

  // steps after the rotation: 0 ce read, 1 ce write, 2 sym write
  always @(posedge clk) begin
    if (!rst_n || start)
      write_step <= 3'd0;
    else
      write_step <= {write_step[1:0], cordic_done && rotating};
  end

  always @(posedge clk) begin
    if (write_step[1])
      previous <= ce_rdata;
  end

  wire [13:0] pair_i = derotated_i + previous[27:14];
  wire [13:0] pair_q = derotated_q + previous[13:0];

  always @(posedge clk) begin
    if (!rst_n || start) begin
      written_any <= 1'b0;
      last_written <= 16'd0;
      frozen_reg <= 1'b0;
      lsig_done_reg <= 1'b0;
    end else begin
      lsig_done_reg <= write_step[0] && window_job && last_lsig;
      if (write_step[2] && ring_job) begin
        written_any <= 1'b1;
        last_written <= job_index;
      end
      if (ltf_accepted && written_any && (last_written == ltf_start + 16'd127))
        frozen_reg <= 1'b1;
    end
  end

  // ram ports
  wire stf_read = stf_step[0] && stf_product;
  wire stf_write = stf_step[1];
  wire ring_read = write_step[0] && ring_job;
  wire ring_write = write_step[1] && ring_job;
  wire pair_write = write_step[2] && ring_job;
  wire window_write = write_step[0] && window_job;
  wire [15:0] lag_index = index - 16'd16;
  wire [15:0] window_index = job_index - 16'd16;

  assign ce_ce = stf_read || stf_write || ring_read || ring_write;
  assign ce_we = stf_write || ring_write;
  assign ce_addr = stf_read ? lag_index[5:0] : (stf_write ? index[5:0] : job_index[5:0]);
  assign ce_wdata = stf_write ? {raw_i, raw_q} : (ring_write ? {derotated_i, derotated_q} : 28'd0);

  assign sym_ce = pair_write || window_write;
  assign sym_we = pair_write || window_write;
  assign sym_addr = window_write ? window_index[5:0] : job_index[5:0];
  assign sym_wdata = pair_write ? {pair_i, pair_q} : (window_write ? {derotated_i, derotated_q} : 28'd0);

  assign frozen = frozen_reg;
  assign lsig_done = lsig_done_reg;

endmodule
