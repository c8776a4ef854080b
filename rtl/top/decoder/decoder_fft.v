module decoder_fft (
  input clk,
  input rst_n,
  input start_ltf,
  input start_lsig,
  output c64_valid,
  output pair_add,
  output done,
  output [13:0] mul_a_re,
  output [13:0] mul_a_im,
  output [13:0] mul_b_re,
  output [13:0] mul_b_im,
  output mul_conj,
  output mul_issue,
  input [28:0] mul_re,
  input [28:0] mul_im,
  output ce_ce,
  output ce_we,
  output [5:0] ce_addr,
  output [27:0] ce_wdata,
  input [27:0] ce_rdata,
  output sym_ce,
  output sym_we,
  output [5:0] sym_addr,
  output [27:0] sym_wdata,
  input [27:0] sym_rdata
);

  reg ltf_mode;
  reg pair_pass;
  reg transform;
  reg [2:0] stage;
  reg [7:0] tick;
  reg [5:0] written;
  reg [4:0] written_top;
  reg finished;

  // the LTF transform reads and writes one buffer in stage 0, then alternates and ends in ce
  wire in_place = !ltf_mode || (stage == 3'd0);
  wire source_sym = !ltf_mode || (stage == 3'd0) || stage[0];
  wire target_sym = !ltf_mode || (stage == 3'd0) || !stage[0];

  // reads: four-cycle slots in place, back to back otherwise
  wire read_phase = in_place ? (tick < 8'd128) : (tick < 8'd64);
  wire read_slot = read_phase && (!in_place || !tick[1]);
  wire read_now = transform && read_slot;
  wire read_b = tick[0];
  wire [4:0] read_butterfly = in_place ? tick[6:2] : tick[5:1];

  reg [5:0] span;

  function [5:0] first_of;
    input [2:0] stage_number;
    input [4:0] butterfly;
    begin
      case (stage_number)
        3'd0: first_of = {1'b0, butterfly};
        3'd1: first_of = {butterfly[4], 1'b0, butterfly[3:0]};
        3'd2: first_of = {butterfly[4:3], 1'b0, butterfly[2:0]};
        3'd3: first_of = {butterfly[4:2], 1'b0, butterfly[1:0]};
        3'd4: first_of = {butterfly[4:1], 1'b0, butterfly[0]};
        default: first_of = {butterfly, 1'b0};
      endcase
    end
  endfunction

  always @(*) begin
    case (stage)
      3'd0: span = 6'd32;
      3'd1: span = 6'd16;
      3'd2: span = 6'd8;
      3'd3: span = 6'd4;
      3'd4: span = 6'd2;
      default: span = 6'd1;
    endcase
  end

  wire [5:0] read_first = first_of(stage, read_butterfly);
  wire [5:0] read_address = read_b ? (read_first | span) : read_first;

  // pair pass: y2 from ce and the pair sum from sym, at every address, every other cycle
  reg [7:0] pair_count;
  reg [6:0] pair_summed;
  wire pair_read = pair_pass && !pair_count[7] && !pair_count[0];

  // read data and its tags
  reg [1:0] tag_valid;
  reg [1:0] tag_b;
  reg [4:0] tag_butterfly_1;
  reg [4:0] tag_butterfly_2;
  reg [1:0] tag_pair;
  reg [27:0] read_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 2'd0;
      tag_pair <= 2'd0;
    end else begin
      tag_valid <= {tag_valid[0], read_now};
      tag_pair <= {tag_pair[0], pair_read};
    end
  end

  always @(posedge clk) begin
    tag_b <= {tag_b[0], read_b};
    tag_butterfly_1 <= read_butterfly;
    tag_butterfly_2 <= tag_butterfly_1;
    read_data <= source_sym ? sym_rdata : ce_rdata;
  end

  // butterfly: halved sum and difference, then the twiddle
  reg [27:0] first_value;
  reg [13:0] top_re;
  reg [13:0] top_im;
  reg [13:0] difference_re;
  reg [13:0] difference_im;
  reg [4:0] twiddle_k;
  reg butterfly_ready;
  wire [13:0] table_re;
  wire [13:0] table_im;
  wire [4:0] twiddle_index = tag_butterfly_2 << stage;

  // the table is read from a registered index in the cycle of the product
  decoder_twiddle u_twiddle (
    .k(twiddle_k),
    .w_re(table_re),
    .w_im(table_im)
  );

  wire signed [13:0] a_re = first_value[27:14];
  wire signed [13:0] a_im = first_value[13:0];
  wire signed [13:0] b_re = read_data[27:14];
  wire signed [13:0] b_im = read_data[13:0];
  wire [14:0] sum_re = {a_re[13], a_re} + {b_re[13], b_re} + 15'd1;
  wire [14:0] sum_im = {a_im[13], a_im} + {b_im[13], b_im} + 15'd1;
  wire [15:0] diff_re = {{2{a_re[13]}}, a_re} - {{2{b_re[13]}}, b_re} + 16'd1;
  wire [15:0] diff_im = {{2{a_im[13]}}, a_im} - {{2{b_im[13]}}, b_im} + 16'd1;
  wire [13:0] half_diff_re = (diff_re[15:14] == 2'b01) ? 14'h1FFF : diff_re[14:1];
  wire [13:0] half_diff_im = (diff_im[15:14] == 2'b01) ? 14'h1FFF : diff_im[14:1];

  always @(posedge clk) begin
    if (!rst_n)
      butterfly_ready <= 1'b0;
    else
      butterfly_ready <= tag_valid[1] && tag_b[1];
  end

  always @(posedge clk) begin
    if (tag_valid[1] && !tag_b[1])
      first_value <= read_data;
    if (tag_pair[1]) begin
      difference_re <= ce_rdata[27:14];
      difference_im <= ce_rdata[13:0];
    end
    if (tag_valid[1] && tag_b[1]) begin
      top_re <= sum_re[14:1];
      top_im <= sum_im[14:1];
      difference_re <= half_diff_re;
      difference_im <= half_diff_im;
      twiddle_k <= twiddle_index;
    end
  end

  // pair pass: y1 = pair sum - y2, product y2 * conj(y1); y2 waits in the
  // difference register, and the pair sum is still in read_data a cycle later
  reg pair_ready;

  always @(posedge clk) begin
    if (!rst_n)
      pair_ready <= 1'b0;
    else
      pair_ready <= tag_pair[1];
  end

  wire [13:0] first_re = read_data[27:14] - difference_re;
  wire [13:0] first_im = read_data[13:0] - difference_im;

  assign mul_a_re = (butterfly_ready || pair_ready) ? difference_re : 14'd0;
  assign mul_a_im = (butterfly_ready || pair_ready) ? difference_im : 14'd0;
  assign mul_b_re = butterfly_ready ? table_re : (pair_ready ? first_re : 14'd0);
  assign mul_b_im = butterfly_ready ? table_im : (pair_ready ? first_im : 14'd0);
  assign mul_conj = pair_ready;
  assign mul_issue = butterfly_ready || pair_ready;

  // products come back five cycles later
  reg [4:0] product_butterfly;
  reg [4:0] product_pair;

  always @(posedge clk) begin
    if (!rst_n) begin
      product_butterfly <= 5'd0;
      product_pair <= 5'd0;
    end else begin
      product_butterfly <= {product_butterfly[3:0], butterfly_ready};
      product_pair <= {product_pair[3:0], pair_ready};
    end
  end

  // C64 itself is summed in the shared register
  reg pair_done;

  assign pair_add = product_pair[4];

  always @(posedge clk) begin
    if (!rst_n || start_ltf)
      pair_summed <= 7'd0;
    else if (product_pair[4])
      pair_summed <= pair_summed + 7'd1;
  end

  wire [28:0] round_re = mul_re + 29'd2048;
  wire [28:0] round_im = mul_im + 29'd2048;
  wire signed [16:0] scaled_re = round_re[28:12];
  wire signed [16:0] scaled_im = round_im[28:12];
  wire [13:0] limit_re = (scaled_re > 17'sd8191) ? 14'h1FFF : (scaled_re < -17'sd8192) ? 14'h2000 : scaled_re[13:0];
  wire [13:0] limit_im = (scaled_im > 17'sd8191) ? 14'h1FFF : (scaled_im < -17'sd8192) ? 14'h2000 : scaled_im[13:0];

  reg [27:0] bottom;
  reg bottom_ready;

  always @(posedge clk) begin
    if (product_butterfly[4])
      bottom <= {limit_re, limit_im};
  end

  always @(posedge clk) begin
    if (!rst_n)
      bottom_ready <= 1'b0;
    else
      bottom_ready <= product_butterfly[4];
  end

  // writes: the top output from its own register, the bottom one cycle after it is ready;
  // in place the top waits two cycles for a free slot
  reg [1:0] top_wait;
  reg bottom_step;

  always @(posedge clk) begin
    if (!rst_n || !transform) begin
      top_wait <= 2'd0;
      bottom_step <= 1'b0;
    end else begin
      top_wait <= {top_wait[0], butterfly_ready};
      bottom_step <= bottom_ready;
    end
  end

  wire write_a = in_place ? top_wait[1] : butterfly_ready;
  wire write_bottom = bottom_step;
  wire write_now = write_a || write_bottom;
  wire [5:0] write_first = first_of(stage, write_bottom ? written[4:0] : written_top);
  wire [5:0] write_address = write_bottom ? (write_first | span) : write_first;
  wire [27:0] write_data = write_bottom ? bottom : {top_re, top_im};

  // sequencing
  wire stage_end = transform && write_bottom && (written == 6'd31);

  always @(posedge clk) begin
    if (!rst_n) begin
      ltf_mode <= 1'b0;
      pair_pass <= 1'b0;
      transform <= 1'b0;
      stage <= 3'd0;
      tick <= 8'd0;
      written <= 6'd0;
      pair_count <= 8'd0;
      pair_done <= 1'b0;
      written_top <= 5'd0;
      finished <= 1'b0;
    end else begin
      pair_done <= 1'b0;
      finished <= 1'b0;
      if (start_ltf) begin
        ltf_mode <= 1'b1;
        pair_pass <= 1'b1;
        pair_count <= 8'd0;
        stage <= 3'd0;
      end else if (start_lsig) begin
        ltf_mode <= 1'b0;
        transform <= 1'b1;
        stage <= 3'd0;
        tick <= 8'd0;
        written <= 6'd0;
        written_top <= 5'd0;
      end else if (pair_pass) begin
        if (!pair_count[7])
          pair_count <= pair_count + 8'd1;
        if (pair_summed[6]) begin
          pair_pass <= 1'b0;
          pair_done <= 1'b1;
          transform <= 1'b1;
          stage <= 3'd0;
          tick <= 8'd0;
          written <= 6'd0;
          written_top <= 5'd0;
        end
      end else if (transform) begin
        if (read_phase)
          tick <= tick + 8'd1;
        if (write_bottom)
          written <= written + 6'd1;
        if (write_a)
          written_top <= written_top + 5'd1;
        if (stage_end) begin
          tick <= 8'd0;
          written <= 6'd0;
          written_top <= 5'd0;
          if (stage == 3'd5) begin
            transform <= 1'b0;
            finished <= 1'b1;
          end else begin
            stage <= stage + 3'd1;
          end
        end
      end
    end
  end

  wire pair_addressing = pair_read;
  wire [5:0] pair_address = pair_count[6:1];

  assign sym_ce = pair_addressing || (read_now && source_sym) || (write_now && target_sym);
  assign sym_we = write_now && target_sym;
  assign sym_addr = pair_addressing ? pair_address : ((write_now && target_sym) ? write_address : read_address);
  assign sym_wdata = (write_now && target_sym) ? write_data : 28'd0;
  assign ce_ce = pair_addressing || (read_now && !source_sym) || (write_now && !target_sym);
  assign ce_we = write_now && !target_sym;
  assign ce_addr = pair_addressing ? pair_address : ((write_now && !target_sym) ? write_address : read_address);
  assign ce_wdata = (write_now && !target_sym) ? write_data : 28'd0;

  assign c64_valid = pair_done;
  assign done = finished;

endmodule
