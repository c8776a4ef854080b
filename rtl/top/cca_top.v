module cca_top (
  input sample_clk,
  input sample_rst_n,
  input sample_valid,
  input [11:0] sample_i,
  input [11:0] sample_q,
  input core_clk,
  input core_rst_n,
  input mac_in_valid,
  input [63:0] mac_in_data,
  output mac_in_ready,
  output mac_out_valid,
  output [63:0] mac_out_data,
  input mac_out_ready,
  output [15:0] mac_busy,
  input tck,
  input tms,
  input tdi,
  output tdo,
  output tdo_en,
  input trst_n,
  input test_mode,
  input scan_en,
  input [31:0] scan_in,
  output [31:0] scan_out
);

  // reset synchronizers
  wire core_reset_n;
  wire sample_reset_n;
  wire tap_reset_n;
  wire core_reset_sample_n;
  wire sample_reset_core_n;
  wire core_reset_tck_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .arst_n(core_rst_n),
    .rst_n(core_reset_n)
  );

  reset_sync u_sample_reset (
    .clk(sample_clk),
    .arst_n(sample_rst_n),
    .rst_n(sample_reset_n)
  );

  reset_sync u_tap_reset (
    .clk(tck),
    .arst_n(trst_n),
    .rst_n(tap_reset_n)
  );

  // each side of the sample FIFO also sees the other side's reset
  reset_sync u_core_reset_sample (
    .clk(sample_clk),
    .arst_n(core_rst_n),
    .rst_n(core_reset_sample_n)
  );

  reset_sync u_sample_reset_core (
    .clk(core_clk),
    .arst_n(sample_rst_n),
    .rst_n(sample_reset_core_n)
  );

  reset_sync u_core_reset_tck (
    .clk(tck),
    .arst_n(core_rst_n),
    .rst_n(core_reset_tck_n)
  );

  // BIST control and the functional reset
  wire bist_enable;
  wire bist_select;
  wire bist_start;
  wire functional_hold;
  wire functional_hold_next;
  wire bist_done;
  wire [18:0] bist_fail;
  wire [3:0] segment_done;
  wire [15:0] segment_fail;
  wire [2:0] top_done;
  wire [2:0] top_fail;
  reg functional_rst_n;
  reg decoder_rst_n;

  bist_control u_bist_control (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .enable_tck(bist_enable),
    .partition_done(segment_done),
    .partition_fail(segment_fail),
    .top_done(top_done),
    .top_fail(top_fail),
    .select(bist_select),
    .start(bist_start),
    .functional_hold(functional_hold),
    .functional_hold_next(functional_hold_next),
    .done(bist_done),
    .fail(bist_fail)
  );

  always @(posedge core_clk) begin
    functional_rst_n <= core_reset_n && !functional_hold;
    decoder_rst_n <= core_reset_n && !functional_hold;
  end

  // TAP
  tap_controller u_tap (
    .tck(tck),
    .rst_n(tap_reset_n),
    .core_reset_n(core_reset_tck_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .bist_enable(bist_enable),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // sample input
  wire [7:0] samples_dropped_gray;
  wire reader_running;
  wire broadcast_valid;
  wire [11:0] broadcast_i;
  wire [11:0] broadcast_q;

  sample_fifo u_sample_fifo (
    .sample_clk(sample_clk),
    .sample_rst_n(sample_reset_n),
    .core_reset_sample_n(core_reset_sample_n),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .drop_gray(samples_dropped_gray),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .sample_reset_core_n(sample_reset_core_n),
    .read_running(reader_running),
    .read_valid(broadcast_valid),
    .read_i(broadcast_i),
    .read_q(broadcast_q)
  );

  // partitions and their boundary registers
  wire [15:0] busy;
  wire [3:0] request_cfg_valid;
  wire request_cfg_write;
  wire [7:0] request_cfg_addr;
  wire [31:0] request_cfg_wdata;
  wire [3:0] segment_cfg_rvalid;
  wire [127:0] segment_cfg_rdata;
  wire [3:0] segment_evt_valid;
  wire [191:0] segment_evt_data;
  wire [3:0] segment_sub_valid;
  wire [7:0] segment_sub_index;
  wire [47:0] segment_sub_i;
  wire [47:0] segment_sub_q;

  // partition ports, before and after the boundary registers
  wire [3:0] port_rst_n;
  wire [3:0] port_in_valid;
  wire [47:0] port_in_i;
  wire [47:0] port_in_q;
  wire [3:0] port_cfg_valid;
  wire [3:0] port_cfg_write;
  wire [31:0] port_cfg_addr;
  wire [127:0] port_cfg_wdata;
  wire [15:0] port_floor_hold;
  wire [3:0] port_bist_mode;
  wire [3:0] port_bist_start;
  wire [127:0] port_cfg_rdata;
  wire [3:0] port_cfg_rvalid;
  wire [3:0] port_evt_valid;
  wire [191:0] port_evt_data;
  wire [3:0] port_sub_valid;
  wire [7:0] port_sub_index;
  wire [47:0] port_sub_i;
  wire [47:0] port_sub_q;
  wire [3:0] port_bist_done;
  wire [15:0] port_bist_fail;
  wire [31:0] port_scan_out;

  // boundary registers, one set beside each partition
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_boundary
      boundary_registers u_boundary (
        .clk(core_clk),
        .core_reset_n(core_reset_n),
        .functional_rst_n(functional_rst_n),
        .broadcast_valid(broadcast_valid),
        .broadcast_i(broadcast_i),
        .broadcast_q(broadcast_q),
        .request_cfg_valid(request_cfg_valid[p]),
        .request_cfg_write(request_cfg_write),
        .request_cfg_addr(request_cfg_addr),
        .request_cfg_wdata(request_cfg_wdata),
        .busy(busy[4*p+3:4*p]),
        .bist_select(bist_select),
        .bist_start(bist_start),
        .segment_rst_n(port_rst_n[p]),
        .in_valid(port_in_valid[p]),
        .in_i(port_in_i[12*p+11:12*p]),
        .in_q(port_in_q[12*p+11:12*p]),
        .cfg_valid(port_cfg_valid[p]),
        .cfg_write(port_cfg_write[p]),
        .cfg_addr(port_cfg_addr[8*p+7:8*p]),
        .cfg_wdata(port_cfg_wdata[32*p+31:32*p]),
        .floor_hold(port_floor_hold[4*p+3:4*p]),
        .bist_mode(port_bist_mode[p]),
        .bist_start_out(port_bist_start[p]),
        .port_cfg_rvalid(port_cfg_rvalid[p]),
        .port_cfg_rdata(port_cfg_rdata[32*p+31:32*p]),
        .port_evt_valid(port_evt_valid[p]),
        .port_evt_data(port_evt_data[48*p+47:48*p]),
        .port_sub_valid(port_sub_valid[p]),
        .port_sub_index(port_sub_index[2*p+1:2*p]),
        .port_sub_i(port_sub_i[12*p+11:12*p]),
        .port_sub_q(port_sub_q[12*p+11:12*p]),
        .port_bist_done(port_bist_done[p]),
        .port_bist_fail(port_bist_fail[4*p+3:4*p]),
        .cfg_rvalid(segment_cfg_rvalid[p]),
        .cfg_rdata(segment_cfg_rdata[32*p+31:32*p]),
        .evt_valid(segment_evt_valid[p]),
        .evt_data(segment_evt_data[48*p+47:48*p]),
        .sub_valid(segment_sub_valid[p]),
        .sub_index(segment_sub_index[2*p+1:2*p]),
        .sub_i(segment_sub_i[12*p+11:12*p]),
        .sub_q(segment_sub_q[12*p+11:12*p]),
        .bist_done_in(segment_done[p]),
        .bist_fail_in(segment_fail[4*p+3:4*p])
      );
    end
  endgenerate

  // partitions
  cca_segment u_segment0 (
    .core_clk(core_clk),
    .rst_n(port_rst_n[0]),
    .in_valid(port_in_valid[0]),
    .in_i(port_in_i[11:0]),
    .in_q(port_in_q[11:0]),
    .cfg_valid(port_cfg_valid[0]),
    .cfg_write(port_cfg_write[0]),
    .cfg_addr(port_cfg_addr[7:0]),
    .cfg_wdata(port_cfg_wdata[31:0]),
    .cfg_rdata(port_cfg_rdata[31:0]),
    .cfg_rvalid(port_cfg_rvalid[0]),
    .evt_valid(port_evt_valid[0]),
    .evt_data(port_evt_data[47:0]),
    .floor_hold(port_floor_hold[3:0]),
    .sub_valid(port_sub_valid[0]),
    .sub_index(port_sub_index[1:0]),
    .sub_i(port_sub_i[11:0]),
    .sub_q(port_sub_q[11:0]),
    .bist_mode(port_bist_mode[0]),
    .bist_start(port_bist_start[0]),
    .bist_done(port_bist_done[0]),
    .bist_fail(port_bist_fail[3:0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(port_scan_out[7:0])
  );

  cca_segment u_segment1 (
    .core_clk(core_clk),
    .rst_n(port_rst_n[1]),
    .in_valid(port_in_valid[1]),
    .in_i(port_in_i[23:12]),
    .in_q(port_in_q[23:12]),
    .cfg_valid(port_cfg_valid[1]),
    .cfg_write(port_cfg_write[1]),
    .cfg_addr(port_cfg_addr[15:8]),
    .cfg_wdata(port_cfg_wdata[63:32]),
    .cfg_rdata(port_cfg_rdata[63:32]),
    .cfg_rvalid(port_cfg_rvalid[1]),
    .evt_valid(port_evt_valid[1]),
    .evt_data(port_evt_data[95:48]),
    .floor_hold(port_floor_hold[7:4]),
    .sub_valid(port_sub_valid[1]),
    .sub_index(port_sub_index[3:2]),
    .sub_i(port_sub_i[23:12]),
    .sub_q(port_sub_q[23:12]),
    .bist_mode(port_bist_mode[1]),
    .bist_start(port_bist_start[1]),
    .bist_done(port_bist_done[1]),
    .bist_fail(port_bist_fail[7:4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(port_scan_out[15:8])
  );

  cca_segment u_segment2 (
    .core_clk(core_clk),
    .rst_n(port_rst_n[2]),
    .in_valid(port_in_valid[2]),
    .in_i(port_in_i[35:24]),
    .in_q(port_in_q[35:24]),
    .cfg_valid(port_cfg_valid[2]),
    .cfg_write(port_cfg_write[2]),
    .cfg_addr(port_cfg_addr[23:16]),
    .cfg_wdata(port_cfg_wdata[95:64]),
    .cfg_rdata(port_cfg_rdata[95:64]),
    .cfg_rvalid(port_cfg_rvalid[2]),
    .evt_valid(port_evt_valid[2]),
    .evt_data(port_evt_data[143:96]),
    .floor_hold(port_floor_hold[11:8]),
    .sub_valid(port_sub_valid[2]),
    .sub_index(port_sub_index[5:4]),
    .sub_i(port_sub_i[35:24]),
    .sub_q(port_sub_q[35:24]),
    .bist_mode(port_bist_mode[2]),
    .bist_start(port_bist_start[2]),
    .bist_done(port_bist_done[2]),
    .bist_fail(port_bist_fail[11:8]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(port_scan_out[23:16])
  );

  cca_segment u_segment3 (
    .core_clk(core_clk),
    .rst_n(port_rst_n[3]),
    .in_valid(port_in_valid[3]),
    .in_i(port_in_i[47:36]),
    .in_q(port_in_q[47:36]),
    .cfg_valid(port_cfg_valid[3]),
    .cfg_write(port_cfg_write[3]),
    .cfg_addr(port_cfg_addr[31:24]),
    .cfg_wdata(port_cfg_wdata[127:96]),
    .cfg_rdata(port_cfg_rdata[127:96]),
    .cfg_rvalid(port_cfg_rvalid[3]),
    .evt_valid(port_evt_valid[3]),
    .evt_data(port_evt_data[191:144]),
    .floor_hold(port_floor_hold[15:12]),
    .sub_valid(port_sub_valid[3]),
    .sub_index(port_sub_index[7:6]),
    .sub_i(port_sub_i[47:36]),
    .sub_q(port_sub_q[47:36]),
    .bist_mode(port_bist_mode[3]),
    .bist_start(port_bist_start[3]),
    .bist_done(port_bist_done[3]),
    .bist_fail(port_bist_fail[15:12]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(port_scan_out[31:24])
  );


  // time base
  wire [15:0] sample_index;
  wire microsecond_tick;

  time_base u_time_base (
    .clk(core_clk),
    .rst_n(functional_rst_n),
    .sub_valid(segment_sub_valid[0]),
    .sub_index(segment_sub_index[1:0]),
    .sample_index(sample_index),
    .microsecond_tick(microsecond_tick)
  );

  // event collector
  wire merged_valid;
  wire [3:0] merged_subchannel;
  wire [3:0] merged_kind;
  wire [15:0] merged_timestamp;
  wire [23:0] merged_metric;
  wire [2:0] collector_dropped;

  event_collector u_event_collector (
    .clk(core_clk),
    .rst_n(functional_rst_n),
    .in_valid(segment_evt_valid),
    .in_data(segment_evt_data),
    .out_valid(merged_valid),
    .out_subchannel(merged_subchannel),
    .out_kind(merged_kind),
    .out_timestamp(merged_timestamp),
    .out_metric(merged_metric),
    .drop_count(collector_dropped)
  );

  // decoder inputs
  reg [3:0] decoder_sub_valid;
  reg [7:0] decoder_sub_index;
  reg [47:0] decoder_sub_i;
  reg [47:0] decoder_sub_q;
  reg decoder_evt_valid;
  reg [3:0] decoder_evt_subchannel;
  reg [3:0] decoder_evt_kind;
  reg [15:0] decoder_evt_timestamp;
  reg [23:0] decoder_evt_metric;

  always @(posedge core_clk) begin
    if (!functional_rst_n) begin
      decoder_sub_valid <= 4'd0;
      decoder_evt_valid <= 1'b0;
    end else begin
      decoder_sub_valid <= segment_sub_valid;
      decoder_evt_valid <= merged_valid;
    end
    decoder_sub_index <= segment_sub_index;
    decoder_sub_i <= segment_sub_i;
    decoder_sub_q <= segment_sub_q;
    decoder_evt_subchannel <= merged_subchannel;
    decoder_evt_kind <= merged_kind;
    decoder_evt_timestamp <= merged_timestamp;
    decoder_evt_metric <= merged_metric;
  end

  // decoder clock: while idle it runs only in cycles that bring it a sample beat or an event
  wire engaged;
  wire [3:0] engaged_subchannel;
  wire result_valid;
  reg [3:0] decoder_tail;
  wire decoder_active = !decoder_rst_n || engaged || result_valid;
  wire decoder_input = decoder_evt_valid || (|decoder_sub_valid);
  wire decoder_clock_enable = decoder_active || decoder_input || (decoder_tail != 4'd0);
  wire decoder_clk;

  always @(posedge core_clk) begin
    if (decoder_active)
      decoder_tail <= 4'd15;
    else if (decoder_tail != 4'd0)
      decoder_tail <= decoder_tail - 4'd1;
  end

  clock_gate u_decoder_clock_gate (
    .clk(core_clk),
    .enable(decoder_clock_enable),
    .test_enable(scan_en),
    .gated_clk(decoder_clk)
  );

  // legacy-signal decoder and its memories
  wire [3:0] result_subchannel;
  wire [3:0] result_status;
  wire [3:0] result_rate;
  wire [11:0] result_length;
  wire [12:0] result_duration_us;
  wire [12:0] result_remaining_us;
  wire [15:0] result_ltf_timestamp;
  wire ce_ce;
  wire ce_we;
  wire [5:0] ce_addr;
  wire [27:0] ce_wdata;
  wire [27:0] ce_rdata;
  wire sym_ce;
  wire sym_we;
  wire [5:0] sym_addr;
  wire [27:0] sym_wdata;
  wire [27:0] sym_rdata;
  wire surv_we;
  wire [5:0] surv_waddr;
  wire [63:0] surv_wdata;
  wire surv_re;
  wire [5:0] surv_raddr;
  wire [63:0] surv_rdata;

  lsig_decoder u_decoder (
    .clk(decoder_clk),
    .rst_n(decoder_rst_n),
    .sample_index(sample_index),
    .sub_valid(decoder_sub_valid),
    .sub_index(decoder_sub_index),
    .sub_i(decoder_sub_i),
    .sub_q(decoder_sub_q),
    .evt_valid(decoder_evt_valid),
    .evt_subchannel(decoder_evt_subchannel),
    .evt_kind(decoder_evt_kind),
    .evt_timestamp(decoder_evt_timestamp),
    .evt_metric(decoder_evt_metric),
    .engaged(engaged),
    .engaged_subchannel(engaged_subchannel),
    .result_valid(result_valid),
    .result_subchannel(result_subchannel),
    .result_status(result_status),
    .result_rate(result_rate),
    .result_length(result_length),
    .result_duration_us(result_duration_us),
    .result_remaining_us(result_remaining_us),
    .result_ltf_timestamp(result_ltf_timestamp),
    .ce_ce(ce_ce),
    .ce_we(ce_we),
    .ce_addr(ce_addr),
    .ce_wdata(ce_wdata),
    .ce_rdata(ce_rdata),
    .sym_ce(sym_ce),
    .sym_we(sym_we),
    .sym_addr(sym_addr),
    .sym_wdata(sym_wdata),
    .sym_rdata(sym_rdata),
    .surv_we(surv_we),
    .surv_waddr(surv_waddr),
    .surv_wdata(surv_wdata),
    .surv_re(surv_re),
    .surv_raddr(surv_raddr),
    .surv_rdata(surv_rdata)
  );

  wire ce_bist_ce;
  wire ce_bist_we;
  wire [5:0] ce_bist_addr;
  wire [27:0] ce_bist_wdata;
  wire sym_bist_ce;
  wire sym_bist_we;
  wire [5:0] sym_bist_addr;
  wire [27:0] sym_bist_wdata;
  wire surv_bist_ce;
  wire surv_bist_we;
  wire [5:0] surv_bist_addr;
  wire [63:0] surv_bist_wdata;

  sram_64x28 u_ce_ram (
    .clk(core_clk),
    .bist_sel(bist_select),
    .ce(ce_ce),
    .we(ce_we),
    .addr(ce_addr),
    .wdata(ce_wdata),
    .bist_ce(ce_bist_ce),
    .bist_we(ce_bist_we),
    .bist_addr(ce_bist_addr),
    .bist_wdata(ce_bist_wdata),
    .rdata(ce_rdata)
  );

  sram_64x28 u_sym_ram (
    .clk(core_clk),
    .bist_sel(bist_select),
    .ce(sym_ce),
    .we(sym_we),
    .addr(sym_addr),
    .wdata(sym_wdata),
    .bist_ce(sym_bist_ce),
    .bist_we(sym_bist_we),
    .bist_addr(sym_bist_addr),
    .bist_wdata(sym_bist_wdata),
    .rdata(sym_rdata)
  );

  // the March controller's single port is split onto the two ports of the register file
  regfile_64x64 u_survivor (
    .clk(core_clk),
    .bist_sel(bist_select),
    .we(surv_we),
    .waddr(surv_waddr),
    .wdata(surv_wdata),
    .re(surv_re),
    .raddr(surv_raddr),
    .bist_we(surv_bist_ce && surv_bist_we),
    .bist_waddr(surv_bist_addr),
    .bist_wdata(surv_bist_wdata),
    .bist_re(surv_bist_ce && !surv_bist_we),
    .bist_raddr(surv_bist_addr),
    .rdata(surv_rdata)
  );

  // March C- controllers, reset whenever the select is low; in test mode they take scan state instead
  wire march_rst_n = bist_select || test_mode;

  mbist_march #(.ADDR_W(6), .DATA_W(28), .WORDS(64)) u_ce_bist (
    .clk(core_clk),
    .rst_n(march_rst_n),
    .start(bist_start),
    .done(top_done[0]),
    .fail(top_fail[0]),
    .mem_ce(ce_bist_ce),
    .mem_we(ce_bist_we),
    .mem_addr(ce_bist_addr),
    .mem_wdata(ce_bist_wdata),
    .mem_rdata(ce_rdata)
  );

  mbist_march #(.ADDR_W(6), .DATA_W(28), .WORDS(64)) u_sym_bist (
    .clk(core_clk),
    .rst_n(march_rst_n),
    .start(bist_start),
    .done(top_done[1]),
    .fail(top_fail[1]),
    .mem_ce(sym_bist_ce),
    .mem_we(sym_bist_we),
    .mem_addr(sym_bist_addr),
    .mem_wdata(sym_bist_wdata),
    .mem_rdata(sym_rdata)
  );

  mbist_march #(.ADDR_W(6), .DATA_W(64), .WORDS(64)) u_survivor_bist (
    .clk(core_clk),
    .rst_n(march_rst_n),
    .start(bist_start),
    .done(top_done[2]),
    .fail(top_fail[2]),
    .mem_ce(surv_bist_ce),
    .mem_we(surv_bist_we),
    .mem_addr(surv_bist_addr),
    .mem_wdata(surv_bist_wdata),
    .mem_rdata(surv_rdata)
  );

  // The MAC port registers take the closed value one cycle ahead, from the
  // next cycle's BIST hold. A core reset closes mac_out_valid and mac_busy at
  // the next clock edge, and mac_in_ready at once through its own clear.
  wire port_close = !core_reset_n || functional_hold_next;

  // busy timers
  wire [3:0] timer_select;
  wire busy_change;
  wire [15:0] detect_hold;
  wire [15:0] energy;
  wire [12:0] selected_timer;
  wire [12:0] selected_cap;

  busy_timers u_busy_timers (
    .clk(core_clk),
    .rst_n(functional_rst_n),
    .microsecond_tick(microsecond_tick),
    .event_valid(merged_valid),
    .event_subchannel(merged_subchannel),
    .event_kind(merged_kind),
    .event_timestamp(merged_timestamp),
    .result_valid(result_valid),
    .result_subchannel(result_subchannel),
    .result_status(result_status),
    .result_remaining_us(result_remaining_us),
    .result_ltf_timestamp(result_ltf_timestamp),
    .select(timer_select),
    .port_close(port_close),
    .busy(busy),
    .port_busy(mac_busy),
    .busy_change(busy_change),
    .detect_hold(detect_hold),
    .energy(energy),
    .selected_timer(selected_timer),
    .selected_cap(selected_cap)
  );

  // MAC link, refused while in reset or held for BIST
  wire link_active = core_reset_n && !functional_hold;
  wire register_write;
  wire [7:0] register_address;
  wire [31:0] register_wdata;
  wire [31:0] register_rdata;
  wire response_valid;
  wire [63:0] response_data;
  wire response_sent;
  wire event_dropped;
  wire lsig_dropped;
  wire bitmap_held;
  wire [3:0] queue_words;
  wire lsig_report_enable;
  wire bitmap_report_enable;
  wire [5:1] event_report_mask;

  mac_request u_mac_request (
    .clk(core_clk),
    .rst_n(functional_rst_n),
    .core_reset_n(core_reset_n),
    .in_valid(mac_in_valid),
    .in_data(mac_in_data),
    .port_close(port_close),
    .in_ready(mac_in_ready),
    .register_write(register_write),
    .register_address(register_address),
    .register_wdata(register_wdata),
    .register_rdata(register_rdata),
    .cfg_valid(request_cfg_valid),
    .cfg_write(request_cfg_write),
    .cfg_addr(request_cfg_addr),
    .cfg_wdata(request_cfg_wdata),
    .cfg_rvalid(segment_cfg_rvalid),
    .cfg_rdata(segment_cfg_rdata),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_sent(response_sent)
  );

  top_registers u_registers (
    .clk(core_clk),
    .rst_n(functional_rst_n),
    .write(register_write),
    .address(register_address),
    .wdata(register_wdata),
    .rdata(register_rdata),
    .engaged(engaged),
    .engaged_subchannel(engaged_subchannel),
    .queue_words(queue_words),
    .reader_running(reader_running),
    .busy(busy),
    .sample_index(sample_index),
    .detect_hold(detect_hold),
    .energy(energy),
    .selected_timer(selected_timer),
    .selected_cap(selected_cap),
    .event_dropped(event_dropped),
    .lsig_dropped(lsig_dropped),
    .bitmap_held(bitmap_held),
    .collector_dropped(collector_dropped),
    .samples_dropped_gray(samples_dropped_gray),
    .result_valid(result_valid),
    .result_subchannel(result_subchannel),
    .result_status(result_status),
    .result_rate(result_rate),
    .result_length(result_length),
    .lsig_report_enable(lsig_report_enable),
    .bitmap_report_enable(bitmap_report_enable),
    .event_report_mask(event_report_mask),
    .timer_select(timer_select)
  );

  report_queue u_report_queue (
    .clk(core_clk),
    .rst_n(functional_rst_n),
    .event_valid(merged_valid),
    .event_subchannel(merged_subchannel),
    .event_kind(merged_kind),
    .event_timestamp(merged_timestamp),
    .event_metric(merged_metric),
    .event_report_mask(event_report_mask),
    .result_valid(result_valid),
    .result_subchannel(result_subchannel),
    .result_status(result_status),
    .result_rate(result_rate),
    .result_length(result_length),
    .result_duration_us(result_duration_us),
    .result_ltf_timestamp(result_ltf_timestamp),
    .lsig_report_enable(lsig_report_enable),
    .busy_change(busy_change),
    .busy(busy),
    .sample_index(sample_index),
    .bitmap_report_enable(bitmap_report_enable),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_sent(response_sent),
    .out_valid(mac_out_valid),
    .out_data(mac_out_data),
    .out_ready(mac_out_ready && link_active),
    .port_close(port_close),
    .event_dropped(event_dropped),
    .lsig_dropped(lsig_dropped),
    .bitmap_held(bitmap_held),
    .queue_words(queue_words)
  );

  // chains are stitched by scan insertion
  assign scan_out = 32'd0;

endmodule
