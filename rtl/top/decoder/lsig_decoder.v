module lsig_decoder (
  input clk,
  input rst_n,
  input [15:0] sample_index,
  input [3:0] sub_valid,
  input [7:0] sub_index,
  input [47:0] sub_i,
  input [47:0] sub_q,
  input evt_valid,
  input [3:0] evt_subchannel,
  input [3:0] evt_kind,
  input [15:0] evt_timestamp,
  input [23:0] evt_metric,
  output engaged,
  output [3:0] engaged_subchannel,
  output result_valid,
  output [3:0] result_subchannel,
  output [3:0] result_status,
  output [3:0] result_rate,
  output [11:0] result_length,
  output [12:0] result_duration_us,
  output [12:0] result_remaining_us,
  output [15:0] result_ltf_timestamp,
  output ce_ce,
  output ce_we,
  output [5:0] ce_addr,
  output [27:0] ce_wdata,
  input [27:0] ce_rdata,
  output sym_ce,
  output sym_we,
  output [5:0] sym_addr,
  output [27:0] sym_wdata,
  input [27:0] sym_rdata,
  output surv_we,
  output [5:0] surv_waddr,
  output [63:0] surv_wdata,
  output surv_re,
  output [5:0] surv_raddr,
  input [63:0] surv_rdata
);

  localparam KIND_STF_DETECT = 4'd1;
  localparam KIND_LTF_TIMING = 4'd2;
  localparam BACKOFF = 16'd3;
  localparam DEROTATION_FIRST = 16'd49;
  localparam TIMEOUT_BEATS = 9'd400;

  reg busy;
  reg [3:0] subchannel;
  reg have_first;
  reg [8:0] beats;
  reg exited_any;
  reg accepted;
  reg [15:0] ltf_start;
  reg lsig_phase;

  wire claim = evt_valid && (evt_kind == KIND_STF_DETECT) && !busy;

  wire beat;
  wire [15:0] beat_index;
  wire line_we;
  wire [5:0] line_waddr;
  wire [63:0] line_wdata;
  wire line_re;
  wire [5:0] line_raddr;
  wire exit_valid;
  wire [15:0] exit_index;
  wire [11:0] exit_i;
  wire [11:0] exit_q;

  decoder_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .enable(busy),
    .subchannel(subchannel),
    .sample_index(sample_index),
    .sub_valid(sub_valid),
    .sub_index(sub_index),
    .sub_i(sub_i),
    .sub_q(sub_q),
    .store_enable(!lsig_phase),
    .line_we(line_we),
    .line_waddr(line_waddr),
    .line_wdata(line_wdata),
    .line_re(line_re),
    .line_raddr(line_raddr),
    .line_rdata(surv_rdata),
    .beat(beat),
    .beat_index(beat_index),
    .exit_valid(exit_valid),
    .exit_index(exit_index),
    .exit_i(exit_i),
    .exit_q(exit_q)
  );

  // LTF_TIMING is taken while the buffers still hold both long symbols; the event is
  // registered first, so that an exit in its own cycle is already in the end bound
  reg ltf_event;
  reg [15:0] ltf_event_timestamp;
  reg [15:0] start_bound;
  reg [15:0] end_bound;
  wire [15:0] after_start = ltf_event_timestamp - start_bound;
  wire [15:0] before_end = ltf_event_timestamp - end_bound;
  wire usable = have_first && exited_any && !after_start[15] && !before_end[15];
  wire take_ltf = busy && !accepted && ltf_event && usable;
  wire timeout = busy && !accepted && beat && (beats == TIMEOUT_BEATS - 9'd1);

  always @(posedge clk) begin
    if (!rst_n)
      ltf_event <= 1'b0;
    else
      ltf_event <= busy && evt_valid && (evt_kind == KIND_LTF_TIMING) && (evt_subchannel == subchannel);
  end

  always @(posedge clk) begin
    if (evt_valid)
      ltf_event_timestamp <= evt_timestamp;
  end

  always @(posedge clk) begin
    if (!rst_n || claim) begin
      have_first <= 1'b0;
      beats <= 9'd0;
      exited_any <= 1'b0;
    end else begin
      if (beat) begin
        have_first <= 1'b1;
        beats <= beats + 9'd1;
        if (!have_first)
          start_bound <= beat_index + DEROTATION_FIRST + BACKOFF;
      end
      if (exit_valid) begin
        exited_any <= 1'b1;
        end_bound <= exit_index - 16'd124;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || claim)
      accepted <= 1'b0;
    else if (take_ltf)
      accepted <= 1'b1;
  end

  always @(posedge clk) begin
    if (take_ltf)
      ltf_start <= ltf_event_timestamp - BACKOFF;
  end

  wire [15:0] ltf_timestamp = ltf_start + BACKOFF;

  // shared complex multiplier
  wire [13:0] front_a_re;
  wire [13:0] front_a_im;
  wire [13:0] front_b_re;
  wire [13:0] front_b_im;
  wire front_conj;
  wire front_issue;
  wire [13:0] fft_a_re;
  wire [13:0] fft_a_im;
  wire [13:0] fft_b_re;
  wire [13:0] fft_b_im;
  wire fft_conj;
  wire fft_issue;
  wire [13:0] demap_a_re;
  wire [13:0] demap_a_im;
  wire [13:0] demap_b_re;
  wire [13:0] demap_b_im;
  wire demap_conj;
  wire demap_issue;
  wire [28:0] product_re;
  wire [28:0] product_im;

  decoder_cmul u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .issue(front_issue | fft_issue | demap_issue),
    .a_re(front_a_re | fft_a_re | demap_a_re),
    .a_im(front_a_im | fft_a_im | demap_a_im),
    .b_re(front_b_re | fft_b_re | demap_b_re),
    .b_im(front_b_im | fft_b_im | demap_b_im),
    .conjugate(front_conj | fft_conj | demap_conj),
    .p_re(product_re),
    .p_im(product_im)
  );

  // sample processing: coarse offset, derotation, LTF ring, L-SIG samples
  wire frozen;
  wire lsig_done;
  wire c64_valid;
  wire pair_add;
  wire front_accumulate;
  wire front_estimate;
  wire pilot_clear;
  wire pilot_add;
  wire pilot_subtract;
  wire pilot_halve;
  wire normalized;
  wire [33:0] sum_re;
  wire [33:0] sum_im;
  wire [15:0] normal_re;
  wire [15:0] normal_im;
  wire front_ce_ce;
  wire front_ce_we;
  wire [5:0] front_ce_addr;
  wire [27:0] front_ce_wdata;
  wire front_sym_ce;
  wire front_sym_we;
  wire [5:0] front_sym_addr;
  wire [27:0] front_sym_wdata;

  decoder_front u_front (
    .clk(clk),
    .rst_n(rst_n),
    .start(claim),
    .exit_valid(exit_valid),
    .exit_index(exit_index),
    .exit_i(exit_i),
    .exit_q(exit_q),
    .ltf_accepted(accepted),
    .ltf_start(ltf_start),
    .c64_valid(c64_valid),
    .accumulate(front_accumulate),
    .estimate_start(front_estimate),
    .sum_re(sum_re),
    .sum_im(sum_im),
    .normalized(normalized),
    .normal_re(normal_re),
    .normal_im(normal_im),
    .frozen(frozen),
    .lsig_done(lsig_done),
    .mul_a_re(front_a_re),
    .mul_a_im(front_a_im),
    .mul_b_re(front_b_re),
    .mul_b_im(front_b_im),
    .mul_conj(front_conj),
    .mul_issue(front_issue),
    .ce_ce(front_ce_ce),
    .ce_we(front_ce_we),
    .ce_addr(front_ce_addr),
    .ce_wdata(front_ce_wdata),
    .ce_rdata(ce_rdata),
    .sym_ce(front_sym_ce),
    .sym_we(front_sym_we),
    .sym_addr(front_sym_addr),
    .sym_wdata(front_sym_wdata)
  );

  reg frozen_seen;

  always @(posedge clk) begin
    if (!rst_n || claim)
      frozen_seen <= 1'b0;
    else if (frozen)
      frozen_seen <= 1'b1;
  end

  wire start_ltf = busy && frozen && !frozen_seen;
  wire start_lsig = busy && lsig_done;

  // transforms
  wire fft_done;
  wire fft_ce_ce;
  wire fft_ce_we;
  wire [5:0] fft_ce_addr;
  wire [27:0] fft_ce_wdata;
  wire fft_sym_ce;
  wire fft_sym_we;
  wire [5:0] fft_sym_addr;
  wire [27:0] fft_sym_wdata;

  decoder_fft u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .start_ltf(start_ltf),
    .start_lsig(start_lsig),
    .c64_valid(c64_valid),
    .pair_add(pair_add),
    .done(fft_done),
    .mul_a_re(fft_a_re),
    .mul_a_im(fft_a_im),
    .mul_b_re(fft_b_re),
    .mul_b_im(fft_b_im),
    .mul_conj(fft_conj),
    .mul_issue(fft_issue),
    .mul_re(product_re),
    .mul_im(product_im),
    .ce_ce(fft_ce_ce),
    .ce_we(fft_ce_we),
    .ce_addr(fft_ce_addr),
    .ce_wdata(fft_ce_wdata),
    .ce_rdata(ce_rdata),
    .sym_ce(fft_sym_ce),
    .sym_we(fft_sym_we),
    .sym_addr(fft_sym_addr),
    .sym_wdata(fft_sym_wdata),
    .sym_rdata(sym_rdata)
  );

  always @(posedge clk) begin
    if (!rst_n || claim)
      lsig_phase <= 1'b0;
    else if (start_lsig)
      lsig_phase <= 1'b1;
  end

  // C16, C64 and the pilot sum share one register pair and its normalizer
  decoder_normalize u_normalize (
    .clk(clk),
    .rst_n(rst_n),
    .clear(!rst_n || claim || start_ltf || pilot_clear),
    .add(front_accumulate || pair_add || pilot_add),
    .subtract(pilot_subtract),
    .product_re(product_re),
    .product_im(product_im),
    .halve(pilot_halve),
    .start(front_estimate || c64_valid),
    .done(normalized),
    .sum_re(sum_re),
    .sum_im(sum_im),
    .real_out(normal_re),
    .imag_out(normal_im)
  );

  // demapping, Viterbi and the result
  wire demap_start = busy && lsig_phase && fft_done;
  wire push;
  wire [2:0] push_value;
  wire demap_done;
  wire demap_read;
  wire [5:0] demap_address;

  decoder_demap u_demap (
    .clk(clk),
    .rst_n(rst_n),
    .start(demap_start),
    .push(push),
    .push_value(push_value),
    .done(demap_done),
    .mul_a_re(demap_a_re),
    .mul_a_im(demap_a_im),
    .mul_b_re(demap_b_re),
    .mul_b_im(demap_b_im),
    .mul_conj(demap_conj),
    .mul_issue(demap_issue),
    .mul_re(product_re),
    .mul_im(product_im),
    .pilot_clear(pilot_clear),
    .pilot_add(pilot_add),
    .pilot_subtract(pilot_subtract),
    .pilot_halve(pilot_halve),
    .pilot_re(sum_re),
    .pilot_im(sum_im),
    .read(demap_read),
    .read_address(demap_address),
    .ce_rdata(ce_rdata),
    .sym_rdata(sym_rdata)
  );

  wire viterbi_done;
  wire [23:0] decoded_bits;
  wire viterbi_we;
  wire [5:0] viterbi_waddr;
  wire [63:0] viterbi_wdata;
  wire viterbi_re;
  wire [5:0] viterbi_raddr;

  decoder_viterbi u_viterbi (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_value(push_value),
    .start(demap_done),
    .done(viterbi_done),
    .bits(decoded_bits),
    .surv_we(viterbi_we),
    .surv_waddr(viterbi_waddr),
    .surv_wdata(viterbi_wdata),
    .surv_re(viterbi_re),
    .surv_raddr(viterbi_raddr),
    .surv_rdata(surv_rdata)
  );

  wire result_done;
  wire [3:0] decoded_status;
  wire [3:0] decoded_rate;
  wire [11:0] decoded_length;
  wire [12:0] decoded_duration;
  wire [12:0] decoded_remaining;

  decoder_result u_result (
    .clk(clk),
    .rst_n(rst_n),
    .start(viterbi_done),
    .bits(decoded_bits),
    .ltf_timestamp(ltf_timestamp),
    .now_index(sample_index),
    .done(result_done),
    .status(decoded_status),
    .rate(decoded_rate),
    .length(decoded_length),
    .duration_us(decoded_duration),
    .remaining_us(decoded_remaining)
  );

  // claim and report
  reg report;
  reg [3:0] report_status;
  reg [3:0] report_rate;
  reg [11:0] report_length;
  reg [12:0] report_duration;
  reg [12:0] report_remaining;
  reg [15:0] report_ltf;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      report <= 1'b0;
    end else begin
      report <= busy && (result_done || timeout);
      if (claim)
        busy <= 1'b1;
      else if (report)
        busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      subchannel <= 4'd0;
    else if (claim)
      subchannel <= evt_subchannel;
  end

  always @(posedge clk) begin
    if (timeout) begin
      report_status <= 4'd4;
      report_rate <= 4'd0;
      report_length <= 12'd0;
      report_duration <= 13'd0;
      report_remaining <= 13'd0;
      report_ltf <= 16'd0;
    end else if (result_done) begin
      report_status <= decoded_status;
      report_rate <= decoded_rate;
      report_length <= decoded_length;
      report_duration <= decoded_duration;
      report_remaining <= decoded_remaining;
      report_ltf <= ltf_timestamp;
    end
  end

  // buffer ports: transforms, then demapping reads, then sample processing
  assign ce_ce = fft_ce_ce || demap_read || front_ce_ce;
  assign ce_we = fft_ce_ce ? fft_ce_we : (demap_read ? 1'b0 : front_ce_we);
  assign ce_addr = fft_ce_ce ? fft_ce_addr : (demap_read ? demap_address : front_ce_addr);
  assign ce_wdata = fft_ce_ce ? fft_ce_wdata : front_ce_wdata;
  assign sym_ce = fft_sym_ce || demap_read || front_sym_ce;
  assign sym_we = fft_sym_ce ? fft_sym_we : (demap_read ? 1'b0 : front_sym_we);
  assign sym_addr = fft_sym_ce ? fft_sym_addr : (demap_read ? demap_address : front_sym_addr);
  assign sym_wdata = fft_sym_ce ? fft_sym_wdata : front_sym_wdata;

  // survivor memory: the sample delay line until the L-SIG is transformed, then the
  // soft values, metrics and decisions
  assign surv_we = line_we || viterbi_we;
  assign surv_waddr = line_we ? line_waddr : viterbi_waddr;
  assign surv_wdata = line_we ? line_wdata : viterbi_wdata;
  assign surv_re = line_re || viterbi_re;
  assign surv_raddr = line_re ? line_raddr : viterbi_raddr;

  assign engaged = busy;
  assign engaged_subchannel = subchannel;
  assign result_valid = report;
  assign result_subchannel = subchannel;
  assign result_status = report_status;
  assign result_rate = report_rate;
  assign result_length = report_length;
  assign result_duration_us = report_duration;
  assign result_remaining_us = report_remaining;
  assign result_ltf_timestamp = report_ltf;

endmodule
