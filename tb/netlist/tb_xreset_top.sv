`timescale 1ns/1ps

module tb_xreset_top;

  // nominal clocks and the minimum reset lengths of the specification
  localparam real CORE_PERIOD = 0.943;
  localparam real SAMPLE_PERIOD = 3.125;
  localparam real TCK_PERIOD = 20.0;
  localparam real CORE_RESET_NS = 4.0 * SAMPLE_PERIOD + 4.0 * CORE_PERIOD;
  localparam real SAMPLE_RESET_NS = 4.0 * SAMPLE_PERIOD + 4.0 * CORE_PERIOD;
  localparam real TAP_RESET_NS = TCK_PERIOD;

  // The gate-level run stops well short of the partitions' settling time
  // (16 us at the line rate), because Icarus takes several minutes a
  // microsecond here. +settled_ns sets how long traffic runs after the reset.
  real settled_ns;
  real arrival;

  initial begin
    if (!$value$plusargs("settled_ns=%f", settled_ns))
      settled_ns = 500.0;
    if (!$value$plusargs("clock_arrival_ns=%f", arrival))
      arrival = 0.0;
  end

  // Icarus finds an unknown in a concatenation of nets where there is none,
  // so unknown bits are found by reduction
  function unknown(input [63:0] value);
    unknown = (^value) === 1'bx;
  endfunction

  // Inputs start unknown and stay unknown while the reset of their domain is
  // asserted, so that a port that takes a transfer in reset leaves an unknown
  // behind it.
  reg sample_clk = 1'b0;
  reg sample_rst_n;
  reg sample_valid;
  reg [11:0] sample_i;
  reg [11:0] sample_q;
  reg core_clk = 1'b0;
  reg core_rst_n;
  reg mac_in_valid;
  reg [63:0] mac_in_data;
  wire mac_in_ready;
  wire mac_out_valid;
  wire [63:0] mac_out_data;
  reg mac_out_ready;
  wire [15:0] mac_busy;
  reg tck = 1'b0;
  reg tms;
  reg tdi;
  wire tdo;
  wire tdo_en;
  reg trst_n;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [31:0] scan_in = 32'd0;
  wire [31:0] scan_out;

  cca_top dut (
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mac_in_valid(mac_in_valid),
    .mac_in_data(mac_in_data),
    .mac_in_ready(mac_in_ready),
    .mac_out_valid(mac_out_valid),
    .mac_out_data(mac_out_data),
    .mac_out_ready(mac_out_ready),
    .mac_busy(mac_busy),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // progress lines for long gate-level runs
  real progress_ns;
  initial begin
    if ($value$plusargs("progress_ns=%f", progress_ns))
      forever begin
        #(progress_ns);
        $display("progress %0.0f ns", $realtime);
        $fflush;
      end
  end

  // clocks with no common edge; halves of 471 and 472 ps, since the time step is 1 ps
  initial begin
    #0.2;
    forever begin
      #0.471 core_clk = 1'b1;
      #0.472 core_clk = 1'b0;
    end
  end
  initial begin
    #0.37;
    forever #(SAMPLE_PERIOD / 2.0) sample_clk = !sample_clk;
  end
  initial begin
    #1.9;
    forever #(TCK_PERIOD / 2.0) tck = !tck;
  end

  // sample stream at the line rate: weak noise, then a 36 dB step once the
  // partitions have settled, so that energy events are reported
  reg [15:0] lfsr = 16'hace1;
  reg loud = 1'b0;
  always @(posedge sample_clk) begin
    if (sample_rst_n !== 1'b1) begin
      sample_valid <= 1'bx;
      sample_i <= 12'hxxx;
      sample_q <= 12'hxxx;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      sample_valid <= 1'b1;
      sample_i <= loud ? {{2{lfsr[9]}}, lfsr[9:0]} : {{8{lfsr[3]}}, lfsr[3:0]};
      sample_q <= loud ? {{2{lfsr[15]}}, lfsr[15:6]} : {{8{lfsr[15]}}, lfsr[15:12]};
    end
  end

  // MAC side
  reg [63:0] request_queue [0:1];
  integer requests_left = 0;
  integer requests_taken = 0;
  integer reports_taken = 0;

  // Port budgets count from the mean clock arrival at the registers, so the
  // MAC side works on a copy of core_clk delayed by that arrival. It drives
  // 200 ps after its edge and samples 230 ps before the next one.
  reg tester_clk = 1'b0;
  always @(core_clk)
    tester_clk <= #(arrival) core_clk;

  always @(posedge tester_clk) begin
    #0.2;
    if (core_rst_n !== 1'b1) begin
      mac_in_valid <= 1'bx;
      mac_in_data <= 64'hx;
      mac_out_ready <= 1'bx;
    end else begin
      mac_out_ready <= 1'b1;
      mac_in_valid <= requests_left > 0;
      mac_in_data <= requests_left > 0 ? request_queue[2 - requests_left] : 64'd0;
    end
  end

  always @(posedge tester_clk) begin
    #(CORE_PERIOD - 0.23);
    if (core_rst_n === 1'b1 && mac_in_valid === 1'b1 && mac_in_ready === 1'b1) begin
      requests_left = requests_left - 1;
      requests_taken = requests_taken + 1;
    end
    if (core_rst_n === 1'b1 && mac_out_valid === 1'b1 && mac_out_ready === 1'b1)
      reports_taken = reports_taken + 1;
  end

  // reads of the top's ID and of partition 0's ID, from the first cycle that takes them
  task automatic queue_reads;
    begin
      request_queue[0] = {4'd2, 4'd15, 8'd1, 8'd0, 8'h00, 32'd0};
      request_queue[1] = {4'd2, 4'd0, 8'd2, 8'd0, 8'h00, 32'd0};
      requests_left = 2;
    end
  endtask

  // TAP: Test-Logic-Reset, then one IDCODE scan
  integer tap_scans = 0;

  always @(negedge tck) begin
    if (trst_n !== 1'b1) begin
      tms <= 1'bx;
      tdi <= 1'bx;
    end
  end

  task automatic tap_step(input bit mode_select);
    begin
      @(negedge tck);
      tms <= mode_select;
      tdi <= 1'b0;
    end
  endtask

  task automatic tap_idcode_scan;
    integer bit_index;
    begin
      repeat (5)
        tap_step(1'b1);
      tap_step(1'b0);
      tap_step(1'b1);
      tap_step(1'b0);
      tap_step(1'b0);
      for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1)
        tap_step(1'b0);
      tap_step(1'b1);
      tap_step(1'b1);
      tap_step(1'b0);
      tap_scans = tap_scans + 1;
    end
  endtask

  // unknown control outputs
  localparam integer SIGNALS = 20;
  integer unknown_count [0:SIGNALS-1];
  real first_unknown [0:SIGNALS-1];
  integer samples [0:SIGNALS-1];
  reg [8*40-1:0] signal_name [0:SIGNALS-1];
  reg core_checked = 1'b0;
  reg tap_checked = 1'b0;
  integer index;

  initial begin
    for (index = 0; index < SIGNALS; index = index + 1) begin
      unknown_count[index] = 0;
      samples[index] = 0;
      first_unknown[index] = 0.0;
    end
    signal_name[0] = "mac_in_ready";
    signal_name[1] = "mac_out_valid";
    signal_name[2] = "mac_busy";
    signal_name[3] = "tdo_en";
    signal_name[4] = "u_segment0.evt_valid";
    signal_name[5] = "u_segment0.sub_valid";
    signal_name[6] = "u_segment0.cfg_rvalid";
    signal_name[7] = "u_segment0.bist_done";
    signal_name[8] = "u_segment1.evt_valid";
    signal_name[9] = "u_segment1.sub_valid";
    signal_name[10] = "u_segment1.cfg_rvalid";
    signal_name[11] = "u_segment1.bist_done";
    signal_name[12] = "u_segment2.evt_valid";
    signal_name[13] = "u_segment2.sub_valid";
    signal_name[14] = "u_segment2.cfg_rvalid";
    signal_name[15] = "u_segment2.bist_done";
    signal_name[16] = "u_segment3.evt_valid";
    signal_name[17] = "u_segment3.sub_valid";
    signal_name[18] = "u_segment3.cfg_rvalid";
    signal_name[19] = "u_segment3.bist_done";
  end

  task automatic judge(input integer which, input unknown);
    begin
      samples[which] = samples[which] + 1;
      if (unknown) begin
        if (unknown_count[which] == 0)
          first_unknown[which] = $realtime;
        unknown_count[which] = unknown_count[which] + 1;
      end
    end
  endtask

  // core outputs before the next edge of the MAC side, tdo_en away from the falling edge that moves it
  always @(posedge tester_clk) begin
    #(CORE_PERIOD - 0.23);
    if (core_checked) begin
      judge(0, unknown(mac_in_ready));
      judge(1, unknown(mac_out_valid));
      judge(2, unknown(mac_busy));
      judge(4, unknown(dut.u_segment0.evt_valid));
      judge(5, unknown(dut.u_segment0.sub_valid));
      judge(6, unknown(dut.u_segment0.cfg_rvalid));
      judge(7, unknown(dut.u_segment0.bist_done));
      judge(8, unknown(dut.u_segment1.evt_valid));
      judge(9, unknown(dut.u_segment1.sub_valid));
      judge(10, unknown(dut.u_segment1.cfg_rvalid));
      judge(11, unknown(dut.u_segment1.bist_done));
      judge(12, unknown(dut.u_segment2.evt_valid));
      judge(13, unknown(dut.u_segment2.sub_valid));
      judge(14, unknown(dut.u_segment2.cfg_rvalid));
      judge(15, unknown(dut.u_segment2.bist_done));
      judge(16, unknown(dut.u_segment3.evt_valid));
      judge(17, unknown(dut.u_segment3.sub_valid));
      judge(18, unknown(dut.u_segment3.cfg_rvalid));
      judge(19, unknown(dut.u_segment3.bist_done));
    end
  end

  always @(posedge tck) begin
    if (tap_checked)
      judge(3, unknown(tdo_en));
  end

  // activity that the check rests on
  integer sub_beats = 0;
  integer events = 0;
  integer tdo_enabled = 0;

  always @(posedge core_clk) begin
    if (core_checked && dut.u_segment0.sub_valid === 1'b1)
      sub_beats = sub_beats + 1;
    if (core_checked && dut.u_segment0.evt_valid === 1'b1)
      events = events + 1;
  end

  always @(posedge tck)
    if (tap_checked && tdo_en === 1'b1)
      tdo_enabled = tdo_enabled + 1;

  // reset sequences
  task automatic pulse_core_reset;
    begin
      core_rst_n = 1'b0;
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
      core_checked = 1'b1;
    end
  endtask

  task automatic pulse_sample_reset;
    begin
      sample_rst_n = 1'b0;
      #(SAMPLE_RESET_NS);
      sample_rst_n = 1'b1;
    end
  endtask

  task automatic pulse_tap_reset;
    begin
      trst_n = 1'b0;
      #(TAP_RESET_NS);
      trst_n = 1'b1;
      tap_checked = 1'b1;
    end
  endtask

  reg [8*16-1:0] sequence_name;
  integer failures;
  integer requests_expected;
  integer reports_expected;
  integer scans_expected;

  initial begin
    if (!$value$plusargs("reset=%s", sequence_name))
      sequence_name = "all";
    $display("tb_xreset_top %0s: settled %0.0f ns, clock arrival %0.3f ns", sequence_name, settled_ns, arrival);
    $display("tb_xreset_top %0s: core %0.3f ns, sample %0.3f ns, tck %0.1f ns; core and sample resets %0.3f ns, trst %0.1f ns",
      sequence_name, CORE_PERIOD, SAMPLE_PERIOD, TCK_PERIOD, CORE_RESET_NS, TAP_RESET_NS);
    requests_expected = 2;
    reports_expected = 2;
    scans_expected = 1;

    // every reset together from the unknown start, each at its own minimum length
    #0.6;
    fork
      pulse_core_reset;
      pulse_sample_reset;
      pulse_tap_reset;
    join
    fork
      begin
        @(posedge core_clk);
        queue_reads;
      end
      tap_idcode_scan;
    join
    #200;

    // one reset alone in mid-traffic, then the same accesses from its first cycle
    case (sequence_name)
      "all": ;
      "core": begin
        pulse_core_reset;
        queue_reads;
        requests_expected = 4;
        reports_expected = 4;
      end
      "sample": pulse_sample_reset;
      "tck": begin
        pulse_tap_reset;
        tap_idcode_scan;
        scans_expected = 2;
      end
      default: begin
        $display("FAIL unknown reset sequence %0s", sequence_name);
        $finish;
      end
    endcase
    #(settled_ns);
    loud = 1'b1;
    #500;

    failures = 0;
    for (index = 0; index < SIGNALS; index = index + 1) begin
      if (samples[index] == 0) begin
        $display("FAIL %0s was never sampled", signal_name[index]);
        failures = failures + 1;
      end else if (unknown_count[index] != 0) begin
        $display("FAIL %0s unknown in %0d of %0d samples, first at %0.3f ns",
          signal_name[index], unknown_count[index], samples[index], first_unknown[index]);
        failures = failures + 1;
      end else begin
        $display("PASS %0s known in all %0d samples", signal_name[index], samples[index]);
      end
    end
    if (requests_taken != requests_expected || reports_taken < reports_expected) begin
      $display("FAIL MAC link: %0d of %0d requests taken, %0d reports for %0d expected",
        requests_taken, requests_expected, reports_taken, reports_expected);
      failures = failures + 1;
    end
    if (sub_beats == 0) begin
      $display("FAIL no subchannel sample left partition 0 after the reset");
      failures = failures + 1;
    end
    if (tap_scans != scans_expected || tdo_enabled == 0) begin
      $display("FAIL TAP: %0d scans, tdo_en high in %0d tck cycles", tap_scans, tdo_enabled);
      failures = failures + 1;
    end
    $display("FIGURE xreset_%0s_requests %0d", sequence_name, requests_taken);
    $display("FIGURE xreset_%0s_reports %0d", sequence_name, reports_taken);
    $display("FIGURE xreset_%0s_sub_beats %0d", sequence_name, sub_beats);
    $display("FIGURE xreset_%0s_events %0d", sequence_name, events);
    if (failures == 0)
      $display("XRESET PASS %0s", sequence_name);
    else
      $display("XRESET FAIL %0s: %0d checks", sequence_name, failures);
    $finish;
  end

endmodule
