// Inputs start unknown and stay unknown while the reset of their domain is
// asserted, so that a port that takes a transfer in reset leaves an unknown
// behind it.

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

// the including module calls this once a core cycle, between the edges that sample the inputs
task automatic drive_mac;
  begin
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
endtask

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
`include "unknown_tally.svh"
reg core_checked = 1'b0;
reg tap_checked = 1'b0;

initial begin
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

// the including module calls this once a core cycle, away from the edges that move the outputs
task automatic judge_core_outputs;
  begin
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
endtask

// tdo_en away from the falling edge that moves it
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

task automatic run_sequence(input [8*16-1:0] bench, input real first_ns, input real settled_ns, input real loud_ns);
  begin
    $display("%0s %0s: core %0.3f ns, sample %0.3f ns, tck %0.1f ns; core and sample resets %0.3f ns, trst %0.1f ns",
      bench, sequence_name, CORE_PERIOD, SAMPLE_PERIOD, TCK_PERIOD, CORE_RESET_NS, TAP_RESET_NS);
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
    #(first_ns);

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
    #(loud_ns);

    // verdict
    failures = 0;
    report_unknowns(failures);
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
    finish_check(sequence_name, failures);
  end
endtask
