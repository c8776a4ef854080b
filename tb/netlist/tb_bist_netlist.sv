`timescale 1ns/1ps

module tb_bist_netlist;

  `include "top_harness.svh"
  `include "unknown.svh"
  `include "gate_level.svh"
  `include "tester_clock.svh"

  localparam integer MACROS = 19;
  localparam integer BIST_LIMIT = 40000;
  localparam integer MARCH_LONGEST = 2564;
  localparam integer SELECT_DELAY = 6;
  localparam integer REOPEN_CYCLES = 24;

  localparam [3:0] IR_IDCODE = 4'b0001;
  localparam [3:0] IR_BIST_CTRL = 4'b1000;
  localparam [3:0] IR_BIST_STATUS = 4'b1001;
  localparam [31:0] IDCODE_VALUE = 32'h1cca0001;
  localparam [31:0] TOP_ID = 32'h53434341;
  localparam [31:0] SEGMENT_ID = 32'h53470100;

  // run control
  reg [8*32-1:0] test;
  reg [8*64-1:0] fault_name;
  real limit_ns;
  integer errors;
  integer expected_macro;
  reg [MACROS-1:0] expected_fail;
  integer core_cycle = 0;
  reg finishing = 1'b0;

  task fail(input string message);
    begin
      errors = errors + 1;
      $display("FAIL %0.3f ns, core cycle %0d: %0s", $realtime, core_cycle, message);
      if ($test$plusargs("stop_on_fail") && !finishing)
        finish_run;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "pass";
    if (!$value$plusargs("limit_ns=%f", limit_ns))
      limit_ns = 20000.0;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // watchdog
  initial begin
    #1;
    while ($realtime < limit_ns)
      #1000;
    fail("time-out");
    finish_run;
  end

  // sample source: noise at the line rate while traffic is on
  reg traffic = 1'b0;
  reg [15:0] lfsr = 16'hace1;
  always @(posedge sample_clk) begin
    #(SAMPLE_PERIOD / 2.0);
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    sample_valid <= traffic;
    sample_i <= traffic ? {{4{lfsr[7]}}, lfsr[7:0]} : 12'd0;
    sample_q <= traffic ? {{4{lfsr[15]}}, lfsr[15:8]} : 12'd0;
  end

  // MAC requests: reads of an ID register; a request stays offered until taken
  reg [63:0] request_queue [0:63];
  integer requests_queued = 0;
  integer requests_taken = 0;
  integer responses = 0;
  integer packets = 0;
  reg [31:0] expected_id [0:255];
  reg [3:0] expected_target [0:255];
  reg [7:0] last_tag;
  reg [31:0] response_data [0:255];
  reg response_seen [0:255];

  task queue_read(input [3:0] target);
    reg [7:0] tag;
    begin
      tag = requests_queued[7:0];
      expected_target[tag] = target;
      expected_id[tag] = (target == 4'd15) ? TOP_ID : SEGMENT_ID;
      response_seen[tag] = 1'b0;
      request_queue[requests_queued % 64] = {4'd2, target, tag, 8'd0, 8'h00, 32'd0};
      requests_queued = requests_queued + 1;
    end
  endtask

  task queue_address_read(input [3:0] target, input [7:0] address);
    reg [7:0] tag;
    begin
      tag = requests_queued[7:0];
      expected_target[tag] = target;
      expected_id[tag] = 32'hxxxxxxxx;
      response_seen[tag] = 1'b0;
      request_queue[requests_queued % 64] = {4'd2, target, tag, 8'd0, address, 32'd0};
      requests_queued = requests_queued + 1;
    end
  endtask

  reg taken;
  always @(posedge tester_clk) begin
    #(TESTER_DRIVE_NS);
    if (taken)
      requests_taken = requests_taken + 1;
    taken = 1'b0;
    mac_in_valid <= requests_taken < requests_queued;
    mac_in_data <= requests_taken < requests_queued ? request_queue[requests_taken % 64] : 64'd0;
  end

  // the closed ports during BIST and its release, by core cycle of the ports
  reg opening = 1'b0;
  reg closing = 1'b0;
  integer window_start = 1 << 30;
  integer window_end = 1 << 30;
  integer reset_start = 0;
  integer reset_end = 0;
  integer core_release = 0;
  integer unknown_core = 0;
  integer core_samples = 0;
  integer closed_samples = 0;
  integer reopen_cycle = -1;

  always @(posedge tester_clk) begin
    #(TESTER_SAMPLE_NS);
    if (core_release > 0 && core_cycle > core_release + 8) begin
      core_samples = core_samples + 1;
      if (unknown({mac_in_ready, mac_out_valid, mac_busy}) || (mac_out_valid === 1'b1 && unknown(mac_out_data))) begin
        if (unknown_core < 5)
          fail($sformatf("unknown at the MAC ports: ready %b, valid %b, busy %h, packet %h",
            mac_in_ready, mac_out_valid, mac_busy, mac_out_data));
        unknown_core = unknown_core + 1;
      end
    end
    if ((core_cycle > window_start && core_cycle < window_end) || (core_cycle > reset_start && core_cycle < reset_end)) begin
      closed_samples = closed_samples + 1;
      if (mac_in_ready !== 1'b0 || mac_out_valid !== 1'b0 || mac_busy !== 16'hffff)
        fail("MAC ports open while BIST or the core reset holds them");
    end
    if (core_cycle > window_end && reopen_cycle < 0 && mac_in_ready === 1'b1)
      reopen_cycle = core_cycle;
    if (mac_in_valid === 1'b1 && mac_in_ready === 1'b1)
      taken = 1'b1;
    if (mac_out_valid === 1'b1 && mac_out_ready === 1'b1) begin
      packets = packets + 1;
      if (mac_out_data[63:60] == 4'd1) begin
        responses = responses + 1;
        last_tag = mac_out_data[55:48];
        response_data[last_tag] = mac_out_data[31:0];
        response_seen[last_tag] = 1'b1;
        if (mac_out_data[59:56] !== expected_target[last_tag] || mac_out_data[47] !== 1'b0
            || (expected_id[last_tag] !== 32'hxxxxxxxx && mac_out_data[31:0] !== expected_id[last_tag]))
          fail("read response with a wrong target, error bit or data");
      end else if (mac_out_data[63:60] < 4'd2 || mac_out_data[63:60] > 4'd5) begin
        fail("report packet of an unknown type");
      end
    end
  end

  // reference TAP controller: tdo_en is high exactly in the shift states, and
  // neither TAP output is unknown once trst_n has been released
  localparam [3:0] TLR = 4'hf, RTI = 4'hc, SEL_DR = 4'h7, CAP_DR = 4'h6, SH_DR = 4'h2, EX1_DR = 4'h1,
    PA_DR = 4'h3, EX2_DR = 4'h0, UPD_DR = 4'h5, SEL_IR = 4'h4, CAP_IR = 4'he, SH_IR = 4'ha,
    EX1_IR = 4'h9, PA_IR = 4'hb, EX2_IR = 4'h8, UPD_IR = 4'hd;
  reg [3:0] tap_state = TLR;
  integer tap_edges = 0;
  integer tap_samples = 0;
  integer unknown_tap = 0;
  integer capture_cycle = 0;
  integer update_cycle = 0;

  function [3:0] tap_next(input [3:0] state, input mode);
    case (state)
      TLR: tap_next = mode ? TLR : RTI;
      RTI: tap_next = mode ? SEL_DR : RTI;
      SEL_DR: tap_next = mode ? SEL_IR : CAP_DR;
      CAP_DR: tap_next = mode ? EX1_DR : SH_DR;
      SH_DR: tap_next = mode ? EX1_DR : SH_DR;
      EX1_DR: tap_next = mode ? UPD_DR : PA_DR;
      PA_DR: tap_next = mode ? EX2_DR : PA_DR;
      EX2_DR: tap_next = mode ? UPD_DR : SH_DR;
      UPD_DR: tap_next = mode ? SEL_DR : RTI;
      SEL_IR: tap_next = mode ? TLR : CAP_IR;
      CAP_IR: tap_next = mode ? EX1_IR : SH_IR;
      SH_IR: tap_next = mode ? EX1_IR : SH_IR;
      EX1_IR: tap_next = mode ? UPD_IR : PA_IR;
      PA_IR: tap_next = mode ? EX2_IR : PA_IR;
      EX2_IR: tap_next = mode ? UPD_IR : SH_IR;
      default: tap_next = mode ? SEL_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
      tap_edges <= 0;
    end else begin
      tap_edges <= tap_edges + 1;
      // the TAP's reset synchronizer releases on the second rising edge
      if (tap_edges >= 2) begin
        tap_samples = tap_samples + 1;
        if (unknown({tdo, tdo_en})) begin
          if (unknown_tap < 5)
            fail($sformatf("unknown on a TAP output after the TAP reset: tdo %b, tdo_en %b", tdo, tdo_en));
          unknown_tap = unknown_tap + 1;
        end else if (tdo_en !== (tap_state == SH_DR || tap_state == SH_IR)) begin
          fail("tdo_en does not follow the shift states");
        end
      end
      if (tap_state == CAP_DR)
        capture_cycle = core_cycle;
      if (tap_state == UPD_DR) begin
        update_cycle = core_cycle;
        if (opening)
          window_start = core_cycle + SELECT_DELAY;
        if (closing)
          window_end = core_cycle + 2;
        opening = 1'b0;
        closing = 1'b0;
      end
      if (tap_edges >= 2)
        tap_state <= tap_next(tap_state, tms);
    end
  end

  // TAP access: tms and tdi change on the falling edge, tdo is taken on the rising edge
  task tap_cycle(input mode, input data, output data_out);
    begin
      @(negedge tck);
      tms = mode;
      tdi = data;
      @(posedge tck);
      data_out = tdo;
    end
  endtask

  task tap_reset_by_tms;
    reg ignored;
    integer step;
    begin
      for (step = 0; step < 5; step = step + 1)
        tap_cycle(1'b1, 1'b0, ignored);
      tap_cycle(1'b0, 1'b0, ignored);
    end
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task tap_shift(input instruction, input integer length, input [63:0] data_in, output [63:0] data_out);
    reg bit_out;
    integer position;
    begin
      data_out = 64'd0;
      tap_cycle(1'b1, 1'b0, bit_out);
      if (instruction)
        tap_cycle(1'b1, 1'b0, bit_out);
      tap_cycle(1'b0, 1'b0, bit_out);
      tap_cycle(1'b0, 1'b0, bit_out);
      for (position = 0; position < length; position = position + 1) begin
        tap_cycle(position == length - 1, data_in[position], bit_out);
        data_out[position] = bit_out;
      end
      tap_cycle(1'b1, 1'b0, bit_out);
      tap_cycle(1'b0, 1'b0, bit_out);
    end
  endtask

  task tap_instruction(input [3:0] code);
    reg [63:0] captured;
    begin
      tap_shift(1'b1, 4, {60'd0, code}, captured);
      if (captured[3:0] !== 4'b0001)
        fail("instruction register did not capture 0001");
    end
  endtask

  task bist_enable(input enable);
    reg [63:0] captured;
    begin
      tap_instruction(IR_BIST_CTRL);
      opening = enable;
      closing = !enable;
      tap_shift(1'b0, 1, {63'd0, enable}, captured);
    end
  endtask

  // polls the done bit alone; returns the core cycle of the capture that read 1
  task bist_wait_done(input integer since_cycle, output integer done_cycle);
    reg [63:0] captured;
    reg done;
    begin
      tap_instruction(IR_BIST_STATUS);
      done = 1'b0;
      done_cycle = -1;
      while (!done && core_cycle < since_cycle + BIST_LIMIT) begin
        tap_shift(1'b0, 1, 64'd0, captured);
        if (unknown(captured[0]))
          fail("BIST done read as unknown");
        done = captured[0] === 1'b1;
      end
      if (done)
        done_cycle = capture_cycle;
      else
        fail("BIST done not read within 40,000 core cycles");
    end
  endtask

  task bist_read_status(output [19:0] status);
    reg [63:0] captured;
    integer macro;
    begin
      tap_instruction(IR_BIST_STATUS);
      tap_shift(1'b0, 20, 64'd0, captured);
      status = captured[19:0];
      $display("BIST status %05h", status);
      for (macro = 0; macro < MACROS; macro = macro + 1)
        $display("macro %2d %0s %0s", macro, macro_name(macro),
          status[1 + macro] === 1'b1 ? "fail" : status[1 + macro] === 1'b0 ? "pass" : "unknown");
    end
  endtask

  function [8*24-1:0] macro_name(input integer macro);
    reg [8*24-1:0] text;
    integer partition;
    begin
      partition = (macro - 3) / 4;
      case ((macro - 3) % 4)
        0: $sformat(text, "u_segment%0d.u_hb4_bank0", partition);
        1: $sformat(text, "u_segment%0d.u_hb4_bank1", partition);
        2: $sformat(text, "u_segment%0d.u_history", partition);
        default: $sformat(text, "u_segment%0d.u_metric", partition);
      endcase
      case (macro)
        0: text = "u_ce_ram";
        1: text = "u_sym_ram";
        2: text = "u_survivor";
        default: ;
      endcase
      macro_name = text;
    end
  endfunction

  // the macro that +mem_fault names, in the models' own instance paths
  task find_fault;
    integer macro;
    reg [8*24-1:0] name;
    begin
      expected_fail = {MACROS{1'b0}};
      expected_macro = -1;
      fault_name = 0;
      if ($value$plusargs("mem_fault=%s", fault_name)) begin
        for (macro = 0; macro < MACROS; macro = macro + 1) begin
          name = macro_name(macro);
          if (name == fault_name[8*24-1:0] && fault_name[8*64-1:8*24] == 0)
            expected_macro = macro;
        end
        if (expected_macro < 0)
          fail("+mem_fault names no single macro");
        else
          expected_fail[expected_macro] = 1'b1;
      end
    end
  endtask

  task check_status(input [19:0] status);
    begin
      if (status[0] !== 1'b1)
        fail("BIST status lost done");
      if (status[19:1] !== expected_fail)
        fail("BIST fail bits differ from the injected fault");
    end
  endtask

  // The ports reopen after the enable falls, and a read is answered. A read
  // queued during BIST is taken as soon as the link reopens, and mac_in_ready
  // then falls again, so the first cycle that it is seen high counts.
  task check_release;
    integer deadline;
    integer earlier;
    begin
      deadline = update_cycle + REOPEN_CYCLES;
      while (reopen_cycle < 0 && core_cycle < deadline)
        @(posedge core_clk);
      @(posedge tester_clk);
      #(TESTER_SAMPLE_NS);
      if (reopen_cycle < 0 || reopen_cycle > deadline)
        fail("mac_in_ready still low after the release delay");
      else
        $display("FIGURE reopen_cycles %0d", reopen_cycle - update_cycle);
      earlier = responses;
      queue_read(4'd15);
      queue_read(4'd1);
      while (responses < earlier + 2 && core_cycle < deadline + 200)
        @(posedge core_clk);
      if (responses < earlier + 2)
        fail("no read response after the release");
    end
  endtask

  reg [63:0] idcode;
  reg [19:0] status;
  integer enable_cycle;
  integer done_cycle;
  integer reset_cycle;
  integer index_first;
  integer index_second;

  task finish_run;
    begin
      finishing = 1'b1;
      $display("tb_bist_netlist %0s: %0d core cycles, %0d tck samples (%0d unknown), %0d core samples (%0d unknown), %0d closed, %0d requests taken, %0d responses, %0d packets",
        test, core_cycle, tap_samples, unknown_tap, core_samples, unknown_core, closed_samples,
        requests_taken, responses, packets);
      if (tap_samples == 0 || core_samples == 0)
        fail("the outputs were never sampled");
      if (errors == 0)
        $display("NETSIM PASS %0s", test);
      else
        $display("NETSIM FAIL %0s: %0d errors", test, errors);
      $finish;
    end
  endtask

  // index of the HB4 outputs, read through the MAC link
  task read_sample_index(input [3:0] target, output integer value);
    reg [7:0] tag;
    integer deadline;
    begin
      tag = requests_queued[7:0];
      deadline = core_cycle + 400;
      queue_address_read(target, 8'h09);
      while (!response_seen[tag] && core_cycle < deadline)
        @(posedge core_clk);
      if (!response_seen[tag])
        fail("no response to a read of SAMPLE_INDEX");
      value = response_data[tag][15:0];
    end
  endtask

  initial begin
    errors = 0;
    taken = 1'b0;
    sample_rst_n = 1'b0;
    core_rst_n = 1'b0;
    trst_n = 1'b0;
    sample_valid = 1'b0;
    sample_i = 12'd0;
    sample_q = 12'd0;
    mac_in_valid = 1'b0;
    mac_in_data = 64'd0;
    mac_out_ready = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    #0.1;
    find_fault;
    $display("tb_bist_netlist %0s: core %0.3f ns, clock arrival %0.3f ns", test, CORE_PERIOD, arrival);

    // every reset together, each at its minimum length
    #5;
    fork
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(SAMPLE_RESET_NS) sample_rst_n = 1'b1;
      #(TAP_RESET_NS) trst_n = 1'b1;
    join
    @(posedge core_clk);
    core_release = core_cycle;
    repeat (20) @(posedge core_clk);

    // TAP reset, and IDCODE in the pass run
    tap_reset_by_tms;
    if (test == "pass") begin
      tap_shift(1'b0, 32, 64'd0, idcode);
      if (idcode[31:0] !== IDCODE_VALUE)
        fail("IDCODE read wrong after the TAP reset");
    end

    if (test == "traffic") begin
      traffic = 1'b1;
      repeat (6) begin
        queue_read(4'd15);
        queue_read(4'd0);
        queue_read(4'd3);
      end
      while (requests_taken < 12)
        @(posedge core_clk);
      if (responses < 6)
        fail("mission traffic: read responses missing before BIST");
    end

    bist_enable(1'b1);
    enable_cycle = update_cycle;

    if (test == "reset") begin
      // core reset about a third into the March elements, at its minimum length
      while (core_cycle < enable_cycle + 900)
        @(posedge core_clk);
      #0.3;
      reset_start = core_cycle + 3;
      core_rst_n = 1'b0;
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
      reset_cycle = core_cycle;
      reset_end = reset_cycle + SELECT_DELAY;
      bist_wait_done(reset_cycle, done_cycle);
      if (done_cycle >= 0 && done_cycle < reset_cycle + MARCH_LONGEST)
        fail("done read before a run after the core reset could have finished");
      $display("FIGURE bist_cycles %0d", done_cycle - reset_cycle);
    end else begin
      if (test == "traffic")
        repeat (4)
          queue_read(4'd15);
      bist_wait_done(enable_cycle, done_cycle);
      $display("FIGURE bist_cycles %0d", done_cycle - enable_cycle);
    end
    bist_read_status(status);
    check_status(status);

    bist_enable(1'b0);
    check_release;
    if (test == "traffic") begin
      read_sample_index(4'd2, index_first);
      repeat (200) @(posedge core_clk);
      read_sample_index(4'd2, index_second);
      if (index_second == index_first)
        fail("mission traffic: the sample index did not move after BIST");
      $display("FIGURE sample_index_step %0d", index_second - index_first);
    end
    finish_run;
  end

endmodule
