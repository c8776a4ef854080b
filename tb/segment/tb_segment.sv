`timescale 1ns/1ps

module tb_segment;

  logic core_clk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  `include "segment_ports.svh"

  localparam logic [3:0] KIND_LTF_TIMING = 4'd2;
  localparam int LTF_DECISION_DELAY = 135;
  localparam int RELEASE_CYCLES = 16;
  localparam int BIST_CYCLES = 2566;
  localparam int LATENCY_SPACING = 48;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_NCO_STEP = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_FLOOR_CONFIG = 8'h07;
  localparam logic [7:0] REG_SAMPLE_INDEX = 8'h09;
  localparam logic [7:0] REG_STATUS = 8'h0a;
  localparam logic [7:0] REG_COUNT_CLEAR = 8'h0b;
  localparam logic [7:0] REG_EVENT_COUNT = 8'h10;

  // run control
  `include "bench_control.svh"

  longint cycle;

  function automatic string run_position();
    return $sformatf("cycle %0d", cycle);
  endfunction

  function automatic string run_summary();
    return $sformatf("tb_segment %s: %0d errors, %0d cycles, %0d samples in, %0d sub samples, %0d events, %0d reads",
                     test, errors, cycle, samples_sent, sub_total, events_total, reads_checked);
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // inputs change on the falling edge and are sampled by the design on the next rising edge
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------- reset and BIST state seen at the ports

  // functional reset per cycle: rst_n low, bist_mode high, or the release count after bist_mode falls
  // outputs are registered, so a synchronous reset shows at them from its second cycle
  bit checks_on;
  int reset_edges;
  int release_count;
  bit functional;
  logic rst_n_last;

  task automatic update_reset_state();
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (!rst_n) begin
      release_count = 0;
      if (reset_edges >= 2)
        checks_on = 1'b1;
    end else if (bist_mode && !test_mode) begin
      release_count = RELEASE_CYCLES + 2;
    end else if (release_count > 0) begin
      release_count = release_count - 1;
    end
    functional = rst_n && !(bist_mode && !test_mode) && release_count == 0;
  endtask

  task automatic apply_reset(input int length);
    @(negedge core_clk);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------- sample source

  // case samples are {gap[7:0], floor_hold[3:0], i[11:0], q[11:0]}; the timing is the file's, the line
  // rate, a fixed spacing or random
  typedef enum logic [2:0] {TIMING_FILE, TIMING_LINE, TIMING_FIXED, TIMING_RANDOM} timing_t;

  localparam int SAMPLE_WORDS = 65536;
  logic [36:0] sample_memory [0:SAMPLE_WORDS-1];
  int sample_count;
  int sample_position;
  int samples_sent;
  bit sample_playing;
  timing_t sample_timing;
  int sample_spacing;
  real sample_phase;
  int sample_gap;
  int sample_wait;
  logic [15:0] noise_lfsr;
  bit sample_noise;
  bit sample_square;

  // input beat times since the last reset, for the latency
  longint input_cycle[$];

  function automatic bit sample_due();
    if (sample_gap < sample_wait)
      return 1'b0;
    if (sample_timing == TIMING_LINE)
      return sample_gap >= 2 && sample_phase + core_period >= 3.125;
    return 1'b1;
  endfunction

  // cycles without in_valid before the next sample
  task automatic next_wait();
    case (sample_timing)
      TIMING_FILE: sample_wait = (sample_position < sample_count) ? sample_memory[sample_position][35:28] : 2;
      TIMING_FIXED: sample_wait = sample_spacing - 1;
      TIMING_RANDOM: sample_wait = random_range(2, 12);
      default: sample_wait = 2;
    endcase
  endtask

  always @(negedge core_clk) begin
    bit due;
    due = sample_due();
    if (sample_timing == TIMING_LINE)
      sample_phase = (due && (sample_playing || sample_noise)) ? sample_phase + core_period - 3.125
                     : sample_phase + core_period;
    if (due && sample_playing && sample_position < sample_count) begin
      in_valid <= 1'b1;
      in_i <= sample_memory[sample_position][23:12];
      in_q <= sample_memory[sample_position][11:0];
      floor_hold <= sample_memory[sample_position][27:24];
      sample_position = sample_position + 1;
      samples_sent <= samples_sent + 1;
      sample_gap <= 0;
      next_wait();
    end else if (due && sample_noise) begin
      noise_lfsr <= lfsr_next(noise_lfsr);
      in_valid <= 1'b1;
      if (sample_square) begin
        in_i <= samples_sent[5] ? 12'sd2047 : -12'sd2048;
        in_q <= samples_sent[4] ? 12'sd2047 : -12'sd2048;
      end else begin
        in_i <= {{6{noise_lfsr[5]}}, noise_lfsr[5:0]};
        in_q <= {{6{noise_lfsr[11]}}, noise_lfsr[11:6]};
      end
      samples_sent <= samples_sent + 1;
      sample_gap <= 0;
      next_wait();
    end else begin
      in_valid <= 1'b0;
      in_i <= 12'(random_word());
      in_q <= 12'(random_word());
      sample_gap <= sample_gap + 1;
    end
  end

  task automatic monitor_inputs();
    if (!functional)
      input_cycle.delete();
    else if (in_valid)
      input_cycle.push_back(cycle);
  endtask

  // plays the loaded case from its first sample, the first gap counted from now
  task automatic play(input timing_t timing, input bit wait_end);
    @(negedge core_clk);
    sample_timing = timing;
    sample_position = 0;
    sample_gap = 0;
    sample_phase = 0.0;
    next_wait();
    sample_playing = 1'b1;
    if (wait_end) begin
      while (sample_position < sample_count)
        @(negedge core_clk);
      sample_playing = 1'b0;
      wait_cycles(200);
    end
  endtask

  // ---------------------------------------------------------------- register bus

  `include "register_model.svh"

  // the partition is target 0 of the register model
  localparam logic [3:0] PARTITION = 4'd0;

  // a read gives cfg_rvalid exactly two cycles after its request; cfg_rdata is zero in every other cycle
  logic [31:0] read_expected [0:2];
  logic [31:0] read_mask [0:2];
  bit read_pending [0:2];
  logic [7:0] read_address [0:2];
  bit write_pending;
  logic [7:0] write_address;
  logic [31:0] write_data;
  longint last_request_cycle;
  int reads_checked;

  task automatic monitor_registers();
    // a reset in the cycle after a read stops its response; one already registered still shows
    if (!functional) begin
      read_pending[1] = 1'b0;
      write_pending = 1'b0;
      reset_register_model();
      design_idle = 1'b1;
    end
    if (checks_on && read_pending[2]) begin
      if (!cfg_rvalid)
        fail("no cfg_rvalid two cycles after a read");
      else if (((cfg_rdata ^ read_expected[2]) & read_mask[2]) != 32'd0)
        fail($sformatf("read of %02h returned %08h, expected %08h under mask %08h", read_address[2], cfg_rdata,
                       read_expected[2], read_mask[2]));
      reads_checked = reads_checked + 1;
    end else if (checks_on) begin
      if (cfg_rvalid)
        fail("cfg_rvalid without a read two cycles before");
      if (cfg_rdata != 32'd0)
        fail($sformatf("cfg_rdata %08h outside cfg_rvalid", cfg_rdata));
    end
    read_pending[2] = read_pending[1];
    read_expected[2] = read_expected[1];
    read_mask[2] = read_mask[1];
    read_address[2] = read_address[1];
    read_pending[1] = 1'b0;
    if (write_pending) begin
      register_write(PARTITION, write_address, write_data);
      write_pending = 1'b0;
    end
    if (cfg_valid && functional) begin
      if (!cfg_write) begin
        read_pending[1] = 1'b1;
        read_address[1] = cfg_addr;
        register_expectation(PARTITION, cfg_addr, read_expected[1], read_mask[1]);
        if (cfg_addr == REG_STATUS && design_idle)
          read_expected[1] = {19'd0, register_value[register_key(PARTITION, REG_FLOOR_CONFIG)][15:8] == 8'd0, 12'd0};
        if (read_override) begin
          read_expected[1] = read_override_data;
          read_mask[1] = 32'hffff_ffff;
          read_override = 1'b0;
        end
      end else begin
        write_pending = 1'b1;
        write_address = cfg_addr;
        write_data = cfg_wdata;
      end
    end
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge core_clk);
    while (cycle - last_request_cycle < 4)
      @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : random_word();
    last_request_cycle = cycle;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_write = 1'(random_word());
    cfg_addr = 8'(random_word());
    cfg_wdata = random_word();
  endtask

  task automatic cfg_write_register(input logic [7:0] address, input logic [31:0] data);
    cfg_access(1'b1, address, data);
  endtask

  task automatic cfg_read_register(input logic [7:0] address);
    cfg_access(1'b0, address, 32'd0);
  endtask

  // a read whose value the run knows, live registers included
  bit read_override;
  logic [31:0] read_override_data;

  task automatic cfg_read_expect(input logic [7:0] address, input logic [31:0] data);
    @(negedge core_clk);
    while (cycle - last_request_cycle < 4)
      @(negedge core_clk);
    read_override = 1'b1;
    read_override_data = data;
    cfg_access(1'b0, address, 32'd0);
  endtask


  // ---------------------------------------------------------------- event monitor

  typedef struct {
    logic [47:0] data;
    longint cycle;
    int decision;
  } event_t;

  event_t events[$];
  int events_total;
  int event_kind_count [1:5];

  task automatic monitor_events();
    event_t entry;
    if (checks_on && evt_valid && !rst_n && !rst_n_last)
      fail($sformatf("event %012h during reset", evt_data));
    if (!functional)
      for (int kind = 1; kind <= 5; kind++)
        event_kind_count[kind] = 0;
    if (checks_on && rst_n && evt_valid) begin
      events_total = events_total + 1;
      entry.data = evt_data;
      entry.cycle = cycle;
      entry.decision = decision_round(evt_data);
      events.push_back(entry);
      if (evt_data[41:40] != 2'd0)
        fail($sformatf("event %012h has reserved bits set", evt_data));
      if (evt_data[47:44] < 4'd1 || evt_data[47:44] > 4'd5)
        fail($sformatf("event %012h has unknown kind", evt_data));
      else
        event_kind_count[evt_data[47:44]] = event_kind_count[evt_data[47:44]] + 1;
      if (evt_data[47:44] == KIND_LTF_TIMING && evt_data[23:15] != 9'd0)
        fail($sformatf("LTF_TIMING %012h metric wider than 15 bits", evt_data));
    end
  endtask

  // ---------------------------------------------------------------- sub stream monitor

  typedef struct {
    logic [1:0] index;
    logic [11:0] i;
    logic [11:0] q;
    longint cycle;
  } sub_t;

  sub_t sub_samples[$];
  int sub_total;
  int sub_rounds;
  logic [1:0] sub_next_index;
  longint sub_last_cycle;

  task automatic monitor_sub();
    sub_t entry;
    if (!functional) begin
      sub_next_index = 2'd0;
      sub_rounds = 0;
      sub_samples.delete();
      if (checks_on && sub_valid && !rst_n && !rst_n_last)
        fail("sub_valid during reset");
    end else if (sub_valid) begin
      sub_total = sub_total + 1;
      entry.index = sub_index;
      entry.i = sub_i;
      entry.q = sub_q;
      entry.cycle = cycle;
      sub_samples.push_back(entry);
      if (sub_index != sub_next_index)
        fail($sformatf("sub sample index %0d, expected %0d", sub_index, sub_next_index));
      if (sub_samples.size() > 1 && cycle - sub_last_cycle < 12)
        fail($sformatf("sub samples %0d cycles apart, the back end needs 12", cycle - sub_last_cycle));
      sub_next_index = sub_index + 2'd1;
      sub_last_cycle = cycle;
      if (sub_index == 2'd3)
        sub_rounds = sub_rounds + 1;
    end
  endtask

  // the round that decides an event, from its timestamp and the rounds seen so far
  function automatic int decision_round(input logic [47:0] data);
    int stamp;
    int round;
    stamp = data[39:24];
    if (data[47:44] == KIND_LTF_TIMING)
      stamp = (stamp + LTF_DECISION_DELAY) % 65536;
    round = sub_rounds - ((sub_rounds - stamp) % 65536 + 65536) % 65536;
    return round;
  endfunction

  // ---------------------------------------------------------------- cases

  localparam int EXPECTED_SUB_WORDS = 16384;
  localparam int EXPECTED_EVENT_WORDS = 1024;
  localparam int REGISTER_WORDS = 64;
  logic [28:0] expected_sub [0:EXPECTED_SUB_WORDS-1];
  logic [48:0] expected_event [0:EXPECTED_EVENT_WORDS-1];
  logic [40:0] setup_words [0:REGISTER_WORDS-1];
  logic [40:0] final_words [0:REGISTER_WORDS-1];
  logic [31:0] count_words [0:7];
  int expected_sub_count;
  int expected_event_count;
  int setup_count;
  int final_count;
  string case_name;

  task automatic load_case(input string name);
    string base;
    case_name = name;
    base = {"tests/cases/segment/", name, "/"};
    for (int index = 0; index < SAMPLE_WORDS; index++)
      sample_memory[index] = {1'b1, 36'd0};
    for (int index = 0; index < EXPECTED_SUB_WORDS; index++)
      expected_sub[index] = {1'b1, 28'd0};
    for (int index = 0; index < EXPECTED_EVENT_WORDS; index++)
      expected_event[index] = {1'b1, 48'd0};
    for (int index = 0; index < REGISTER_WORDS; index++) begin
      setup_words[index] = {1'b1, 40'd0};
      final_words[index] = {1'b1, 40'd0};
    end
    for (int index = 0; index < 8; index++)
      count_words[index] = 32'hffff_ffff;
    $readmemh({base, "counts.hex"}, count_words);
    $readmemh({base, "input.hex"}, sample_memory);
    $readmemh({base, "sub.hex"}, expected_sub);
    $readmemh({base, "events.hex"}, expected_event);
    $readmemh({base, "setup.hex"}, setup_words);
    $readmemh({base, "final.hex"}, final_words);
    sample_count = 0;
    while (sample_count < SAMPLE_WORDS && !sample_memory[sample_count][36])
      sample_count++;
    expected_sub_count = 0;
    while (expected_sub_count < EXPECTED_SUB_WORDS && !expected_sub[expected_sub_count][28])
      expected_sub_count++;
    expected_event_count = 0;
    while (expected_event_count < EXPECTED_EVENT_WORDS && !expected_event[expected_event_count][48])
      expected_event_count++;
    setup_count = 0;
    while (setup_count < REGISTER_WORDS && !setup_words[setup_count][40])
      setup_count++;
    final_count = 0;
    while (final_count < REGISTER_WORDS && !final_words[final_count][40])
      final_count++;
    if (count_words[0] != setup_count || count_words[1] != sample_count || count_words[2] != expected_sub_count
        || count_words[3] != expected_event_count || count_words[4] != final_count || sample_count == 0)
      fail($sformatf("%s: files hold %0d, %0d, %0d, %0d, %0d lines, counts.hex says %0d, %0d, %0d, %0d, %0d", name,
                     setup_count, sample_count, expected_sub_count, expected_event_count, final_count,
                     count_words[0], count_words[1], count_words[2], count_words[3], count_words[4]));
  endtask

  task automatic apply_setup();
    for (int index = 0; index < setup_count; index++)
      cfg_write_register(setup_words[index][39:32], setup_words[index][31:0]);
    wait_cycles(2);
  endtask

  // the final register reads, exact
  task automatic check_final();
    for (int index = 0; index < final_count; index++)
      cfg_read_expect(final_words[index][39:32], final_words[index][31:0]);
    wait_cycles(4);
  endtask

  // sub samples and events since the last reset against the model, all of them and in order
  task automatic compare_streams(input string label, input bit prefix_only);
    int mismatches;
    mismatches = 0;
    if (prefix_only ? sub_samples.size() > expected_sub_count : sub_samples.size() != expected_sub_count)
      fail($sformatf("%s: %0d sub samples, the model gives %0d", label, sub_samples.size(), expected_sub_count));
    foreach (sub_samples[index]) begin
      if (index < expected_sub_count
          && {4'd0, 2'd0, sub_samples[index].index, sub_samples[index].i, sub_samples[index].q} !== expected_sub[index]) begin
        if (mismatches < 5)
          fail($sformatf("%s: sub sample %0d is %0d:%03h:%03h, the model gives %0d:%03h:%03h", label, index,
                         sub_samples[index].index, sub_samples[index].i, sub_samples[index].q,
                         expected_sub[index][25:24], expected_sub[index][23:12], expected_sub[index][11:0]));
        mismatches++;
      end
    end
    if (prefix_only ? events.size() > expected_event_count : events.size() != expected_event_count)
      fail($sformatf("%s: %0d events, the model gives %0d", label, events.size(), expected_event_count));
    foreach (events[index]) begin
      if (index < expected_event_count && {1'b0, events[index].data} !== expected_event[index]) begin
        if (mismatches < 10)
          fail($sformatf("%s: event %0d is %012h, the model gives %012h", label, index, events[index].data,
                         expected_event[index][47:0]));
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s: %0d mismatches in all", label, mismatches));
  endtask

  // reset state, setup writes, the samples at the given timing, then every output and the final registers
  task automatic run_case(input string name, input timing_t timing, input int spacing);
    load_case(name);
    sub_samples.delete();
    events.delete();
    apply_setup();
    design_idle = 1'b0;
    sample_spacing = spacing;
    play(timing, 1'b1);
    compare_streams(name, 1'b0);
    check_final();
    $display("%s: %0d samples, %0d sub samples, %0d events", name, sample_count, sub_samples.size(), events.size());
  endtask

  // ---------------------------------------------------------------- latency

  // T = (t_evt - t_sub(k, m)) + (t_sub(0, m) - t_in(16 m)), the slot wait of subchannel k left out
  task automatic measure_latency(output int worst);
    longint sub_cycle [int];
    int round;
    int latency;
    worst = -1;
    round = 0;
    foreach (sub_samples[index]) begin
      sub_cycle[4 * round + sub_samples[index].index] = sub_samples[index].cycle;
      if (sub_samples[index].index == 2'd3)
        round++;
    end
    foreach (events[index]) begin
      int m;
      int k;
      m = events[index].decision;
      k = events[index].data[43:42];
      if (!sub_cycle.exists(4 * m + k) || !sub_cycle.exists(4 * m) || 16 * m >= input_cycle.size()) begin
        fail($sformatf("event %012h has no decision sample %0d in the run", events[index].data, m));
      end else begin
        latency = (events[index].cycle - sub_cycle[4 * m + k]) + (sub_cycle[4 * m] - input_cycle[16 * m]);
        if (latency > worst)
          worst = latency;
      end
    end
  endtask

  // ---------------------------------------------------------------- BIST

  // the macro models take +mem_fault as part of their instance name, so one pattern can name several
  function automatic bit names_part(input string pattern, input string name);
    for (int start = 0; start + pattern.len() <= name.len(); start++)
      if (name.substr(start, start + pattern.len() - 1) == pattern)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic fault_bits(input string pattern, output logic [3:0] bits);
    string macros [4];
    macros = '{"tb_segment.dut.u_hb4_bank0.u_macro", "tb_segment.dut.u_hb4_bank1.u_macro",
               "tb_segment.dut.u_history.u_macro", "tb_segment.dut.u_metric.u_macro"};
    bits = 4'd0;
    foreach (macros[k])
      bits[k] = (pattern.len() > 0) && names_part(pattern, macros[k]);
    if (bits == 4'd0)
      fail($sformatf("+mem_fault=%s names no partition macro", pattern));
  endtask

  // bist_done and bist_fail are registered and fall with the select; fail reads zero without done
  logic bist_mode_seen;
  logic bist_mode_delay;

  // bist_done shows only a run started while bist_mode has stayed high, from BIST_CYCLES after its start,
  // and with it bist_fail is the result of the macros. A start after a finished run clears the flags two
  // cycles later, so the old ones may still show in those two.
  logic [3:0] bist_fail_expected;
  longint bist_start_cycle;
  bit bist_restarted;
  longint bist_done_cycle;
  logic bist_done_last;

  task automatic monitor_bist();
    bit finished;
    finished = bist_start_cycle >= 0 && cycle - bist_start_cycle >= BIST_CYCLES;
    if (checks_on && !bist_done && bist_fail !== 4'd0)
      fail($sformatf("bist_fail %04b without bist_done", bist_fail));
    if (checks_on && bist_done && !bist_mode_seen)
      fail("bist_done high after the select fell");
    if (checks_on && bist_done && bist_mode && bist_mode_delay && !finished
        && !(bist_restarted && cycle - bist_start_cycle <= 2)) begin
      if (bist_start_cycle < 0)
        fail("bist_done with no bist_start since bist_mode rose");
      else
        fail($sformatf("bist_done %0d cycles after bist_start, a run takes %0d", cycle - bist_start_cycle,
                       BIST_CYCLES));
    end
    if (checks_on && bist_done && bist_fail !== bist_fail_expected)
      fail($sformatf("bist_fail %04b with bist_done, expected %04b", bist_fail, bist_fail_expected));
    if (bist_done && !bist_done_last)
      bist_done_cycle = cycle;
    bist_done_last = bist_done;
    if (!rst_n || !bist_mode || test_mode) begin
      bist_start_cycle = -1;
    end else if (bist_start) begin
      bist_restarted = finished;
      bist_start_cycle = cycle;
    end
    bist_mode_delay <= bist_mode && rst_n;
    bist_mode_seen <= bist_mode_delay || (bist_mode && rst_n);
  endtask

  // one monitor process, so that every check sees the reset state of its own cycle

  always @(posedge core_clk) begin
    update_reset_state();
    monitor_inputs();
    monitor_registers();
    monitor_events();
    monitor_sub();
    monitor_bist();
    rst_n_last = rst_n;
  end

  // bist_start comes start_delay cycles after bist_mode rises, in the same cycle for 0
  task automatic run_bist_once(input logic [3:0] expected_fail, input int start_delay, output longint cycles);
    longint start;
    @(negedge core_clk);
    bist_mode = 1'b1;
    bist_start = start_delay == 0;
    start = cycle;

    // requests are ignored from the first cycle with bist_mode high
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = REG_ID;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    bist_start = 1'b0;
    last_request_cycle = cycle;
    if (start_delay > 0) begin
      wait_cycles(start_delay - 1);
      bist_start = 1'b1;
      start = cycle;
      @(negedge core_clk);
      bist_start = 1'b0;
    end
    while (!bist_done && cycle - start < 40000) begin
      if (cycle - last_request_cycle > 20 && random_range(0, 7) == 0)
        cfg_access(1'b0, 8'(random_range(0, 20)), 32'd0);
      @(negedge core_clk);
    end
    cycles = cycle - start;
    sample_playing = 1'b0;

    // a read in progress can hold the loop past the rise, so the cycle is the monitor's, which it takes at
    // the next rising edge
    if (!bist_done) begin
      fail("bist_done never rose");
    end else begin
      wait_cycles(1);
      cycles = bist_done_cycle - start;
      if (cycles != BIST_CYCLES)
        fail($sformatf("bist_done %0d cycles after bist_start, expected %0d", cycles, BIST_CYCLES));
    end
    if (bist_fail !== expected_fail)
      fail($sformatf("bist_fail %04b, expected %04b", bist_fail, expected_fail));
    wait_cycles(random_range(5, 40));
    if (!bist_done || bist_fail !== expected_fail)
      fail("bist_done or bist_fail did not hold while bist_mode stayed high");
    leave_bist();
  endtask

  // bist_mode falls, then the release hold as after a finished run
  task automatic leave_bist();
    bist_mode = 1'b0;
    requests_while_held(2);
    if (bist_done || bist_fail !== 4'd0)
      fail("bist_done or bist_fail still set two cycles after bist_mode fell");

    // requests in every cycle of the release hold are ignored; the bus works again in the first cycle after it
    requests_while_held(RELEASE_CYCLES + 4);
    cfg_access(1'b0, REG_ID, 32'd0);
    cfg_access(1'b0, REG_CONTROL, 32'd0);
    cfg_access(1'b0, REG_NCO_STEP, 32'd0);
    wait_cycles(4);
  endtask

  // a read or a write in each cycle until the partition is functional, at most count cycles
  task automatic requests_while_held(input int count);
    for (int step = 0; step < count && !functional; step++) begin
      cfg_valid = 1'b1;
      cfg_write = step[0];
      cfg_addr = step[0] ? REG_NCO_STEP : REG_ID;
      cfg_wdata = random_word();
      last_request_cycle = cycle;
      @(negedge core_clk);
    end
    cfg_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------- start-up

  task automatic initialize();
    errors = 0;
    finishing = 1'b0;
    cycle = 0;
    checks_on = 1'b0;
    reset_edges = 0;
    release_count = 0;
    functional = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_i = 12'd0;
    in_q = 12'd0;
    sample_count = 0;
    sample_position = 0;
    samples_sent = 0;
    sample_playing = 1'b0;
    sample_spacing = 0;
    sample_phase = 0.0;
    sample_gap = 3;
    noise_lfsr = 16'hace1;
    sample_noise = 1'b0;
    sample_square = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 32'd0;
    for (int stage = 0; stage < 3; stage++) begin
      read_pending[stage] = 1'b0;
      read_expected[stage] = 32'd0;
      read_mask[stage] = 32'd0;
    end
    write_pending = 1'b0;
    last_request_cycle = -8;
    reads_checked = 0;
    design_idle = 1'b1;
    events_total = 0;
    for (int kind = 1; kind <= 5; kind++)
      event_kind_count[kind] = 0;
    sub_total = 0;
    sub_rounds = 0;
    sub_next_index = 2'd0;
    sub_last_cycle = 0;
    floor_hold = 4'd0;
    read_override = 1'b0;
    read_override_data = 32'd0;
    rst_n_last = 1'b0;
    sample_timing = TIMING_LINE;
    sample_wait = 2;
    case_name = "";
    bist_mode = 1'b0;
    bist_start = 1'b0;
    bist_mode_seen = 1'b0;
    bist_mode_delay = 1'b0;
    bist_fail_expected = 4'd0;
    bist_start_cycle = -1;
    bist_restarted = 1'b0;
    bist_done_cycle = -1;
    bist_done_last = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    expected_sub_count = 0;
    expected_event_count = 0;
  endtask

  // ---------------------------------------------------------------- runs

  task automatic restart();
    sample_playing = 1'b0;
    sample_noise = 1'b0;
    apply_reset(random_range(1, 6));
    wait_cycles(random_range(0, 3));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    watchdog_ns = $realtime + 300000.0;

    // reset values, then every writable bit both ways
    foreach (registers[index])
      cfg_read_register(registers[index].address);
    for (int pass = 0; pass < 3; pass++) begin
      foreach (registers[index]) begin
        cfg_write_register(registers[index].address, pass == 0 ? 32'hffff_ffff : pass == 1 ? 32'd0 : random_word());
        cfg_read_register(registers[index].address);
      end
    end
    for (int address = 0; address < 256; address++) begin
      if (find_register(PARTITION, address) < 0) begin
        cfg_write_register(address, random_word());
        cfg_read_register(address);
      end
    end

    // requests during reset are ignored; the first cycle after it works
    @(negedge core_clk);
    rst_n = 1'b0;
    for (int step = 0; step < 6; step++) begin
      cfg_valid = 1'b1;
      cfg_write = step[0];
      cfg_addr = REG_NCO_STEP;
      cfg_wdata = random_word();
      @(negedge core_clk);
    end
    rst_n = 1'b1;
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = REG_CONTROL;
    last_request_cycle = cycle;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    foreach (registers[index])
      cfg_read_register(registers[index].address);

    // non-default configuration under traffic, the counters and live state at the end
    restart();
    run_case("config", TIMING_FILE, 0);
    for (int kind = 0; kind < 5; kind++)
      cfg_read_expect(REG_EVENT_COUNT + kind, event_kind_count[kind + 1]);
    cfg_read_expect(REG_SAMPLE_INDEX, sub_rounds);
    cfg_write_register(REG_COUNT_CLEAR, random_word());
    for (int kind = 0; kind < 5; kind++)
      cfg_read_expect(REG_EVENT_COUNT + kind, 32'd0);
    cfg_read_expect(REG_COUNT_CLEAR, 32'd0);
    foreach (registers[index])
      if (registers[index].access == ACCESS_RW)
        cfg_read_register(registers[index].address);
    wait_cycles(4);
  endtask

  // the fail bits that the macro models give
  task automatic bist_expectation(input bit with_fault, output logic [3:0] expected);
    string pattern;
    expected = 4'd0;
    if ($value$plusargs("mem_fault=%s", pattern))
      fault_bits(pattern, expected);
    else if (with_fault)
      fail($sformatf("%s run without +mem_fault", test));
    bist_fail_expected = expected;
  endtask

  task automatic run_bist(input bit with_fault);
    logic [3:0] expected;
    longint cycles;
    watchdog_ns = $realtime + 400000.0;
    bist_expectation(with_fault, expected);

    // BIST in the middle of traffic, then the partition behaves as after a reset
    load_case("cfo_large");
    apply_setup();
    design_idle = 1'b0;
    play(TIMING_LINE, 1'b0);
    wait_cycles(random_range(3000, 9000));
    run_bist_once(expected, random_range(1, 4), cycles);
    sample_playing = 1'b0;
    $display("bist: %0d cycles from bist_start to bist_done", cycles);
    if (!with_fault) begin
      while (!functional)
        @(negedge core_clk);
      run_case("cfo_large", TIMING_LINE, 0);
    end
  endtask

  // BIST cut short by bist_mode falling, early in the run or late, and entered again 500 to 3,500 cycles
  // after the cut run would have ended, with the start three cycles later or in the first cycle
  task automatic run_bist_abort(input bit with_fault);
    logic [3:0] expected;
    longint start;
    longint cycles;
    int abort_cycles;
    int gap_cycles;
    watchdog_ns = $realtime + 400000.0;
    bist_expectation(with_fault, expected);
    for (int trial = 0; trial < 8; trial++) begin
      abort_cycles = trial[0] ? random_range(1410, 2244) : random_range(50, 575);
      gap_cycles = random_range(500, 3500);
      @(negedge core_clk);
      bist_mode = 1'b1;
      wait_cycles(5);
      bist_start = 1'b1;
      start = cycle;
      @(negedge core_clk);
      bist_start = 1'b0;
      while (cycle - start < abort_cycles)
        @(negedge core_clk);
      leave_bist();

      // the functional logic uses the macros while the cut run would still be going
      sample_noise = 1'b1;
      while (cycle - start < BIST_CYCLES + gap_cycles)
        @(negedge core_clk);
      sample_noise = 1'b0;
      run_bist_once(expected, trial[1] ? 0 : 3, cycles);
      $display("%s: cut at %0d cycles, again %0d cycles after its end, start delay %0d, bist_done at %0d cycles",
               test, abort_cycles, gap_cycles, trial[1] ? 0 : 3, cycles);
    end
    if (!with_fault) begin
      while (!functional)
        @(negedge core_clk);
      run_case("cfo_large", TIMING_LINE, 0);
    end
  endtask

  // reset in the middle of a case; the case again from its first sample must give the model's output
  task automatic run_reset();
    int stop;
    watchdog_ns = $realtime + 400000.0;
    load_case("config");
    sub_samples.delete();
    events.delete();
    apply_setup();
    design_idle = 1'b0;
    play(TIMING_FILE, 1'b0);
    stop = random_range(sample_count / 3, sample_count * 3 / 4);
    while (sample_position < stop)
      @(negedge core_clk);
    wait_cycles(random_range(0, 20));
    compare_streams("config before the reset", 1'b1);
    sample_playing = 1'b0;

    // the first setup write goes in the first cycle after rst_n rises
    @(negedge core_clk);
    rst_n = 1'b0;
    wait_cycles(random_range(1, 8));
    rst_n = 1'b1;
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = setup_words[0][39:32];
    cfg_wdata = setup_words[0][31:0];
    last_request_cycle = cycle;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    sub_samples.delete();
    events.delete();
    for (int index = 1; index < setup_count; index++)
      cfg_write_register(setup_words[index][39:32], setup_words[index][31:0]);
    cfg_read_expect(setup_words[0][39:32], setup_words[0][31:0]);
    play(TIMING_FILE, 1'b1);
    compare_streams("config after a reset in mid-traffic", 1'b0);
    check_final();
  endtask

  // generated input with no model behind it: a fine NCO step and full-scale square waves reach the
  // sine table and the output saturation, and only the port rules of the sub stream are checked
  task automatic run_generated(input logic [23:0] step, input bit square, input int count);
    restart();
    cfg_write_register(REG_NCO_STEP, step);
    wait_cycles(4);
    sample_timing = TIMING_LINE;
    sample_square = square;
    sample_noise = 1'b1;
    while (samples_sent < count)
      @(negedge core_clk);
    sample_noise = 1'b0;
    sample_square = 1'b0;
    wait_cycles(200);
    if (sub_samples.size() < count / 4 - 8)
      fail($sformatf("%0d sub samples from generated input, expected about %0d", sub_samples.size(), count / 4));
  endtask

  // throughput: one sample every three cycles sustained, the figure from the sub stream's own pace
  task automatic run_throughput();
    real per_sample;
    watchdog_ns = $realtime + 400000.0;
    run_case("workload", TIMING_FIXED, 3);
    if (sub_samples.size() > 1) begin
      per_sample = real'(sub_samples[sub_samples.size() - 1].cycle - sub_samples[0].cycle)
                   / real'(4 * (sub_samples.size() - 1));
      $display("FIGURE cycles_per_sample %0.2f", per_sample);
      if (per_sample > 3.0)
        fail($sformatf("%0.3f cycles a sample, more than three", per_sample));
    end
  endtask

  // latency as the partition document defines it, with inputs 48 cycles apart
  task automatic run_latency();
    int worst;
    int front;
    watchdog_ns = $realtime + 2000000.0;
    run_case("cfo_small", TIMING_FIXED, LATENCY_SPACING);
    measure_latency(worst);
    if (worst < 0)
      fail("no event to measure latency on");
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 48)
      fail($sformatf("latency %0d cycles, more than 48", worst));

    // the front end's part is fixed at 20 cycles plus the slot of the subchannel
    for (int index = 0; index < sub_samples.size() && index / 4 * 16 < input_cycle.size(); index++) begin
      front = sub_samples[index].cycle - input_cycle[index / 4 * 16];
      if (front != 20 + 12 * sub_samples[index].index) begin
        fail($sformatf("sub sample %0d came %0d cycles after its input, the front end gives %0d", index, front,
                       20 + 12 * sub_samples[index].index));
        break;
      end
    end
  endtask

  // two cases at the file's timing, with a reset between them
  task automatic run_file_cases(input string first, input string second);
    watchdog_ns = 1.0e6;
    run_case(first, TIMING_FILE, 0);
    restart();
    run_case(second, TIMING_FILE, 0);
  endtask

  initial begin
    initialize();
    read_options("tb_segment");
    add_partition_registers(PARTITION);
    fork
      run_clock(core_clk, core_period, core_period * ($urandom_range(0, 999) / 1000.0));
    join_none
    wait_cycles(random_range(3, 12));
    rst_n = 1'b1;
    case (test)
      "registers": run_registers();
      "bist": run_bist(1'b0);
      "bist_fault": begin
        run_bist(1'b1);
        run_bist_abort(1'b1);
      end
      "bist_abort": run_bist_abort(1'b0);
      "workload": begin
        watchdog_ns = 1.0e6;
        run_case("workload", TIMING_LINE, 0);
      end
      "throughput": run_throughput();
      "latency": run_latency();
      "substream": begin
        watchdog_ns = 1.0e6;
        run_case("noise_only", TIMING_RANDOM, 0);
        restart();
        run_case("noise_step", TIMING_FIXED, 3);
        samples_sent = 0;
        run_generated(24'h0a_bcde, 1'b0, 3000);
        samples_sent = 0;
        run_generated(24'h00_0000, 1'b1, 3000);
      end
      "floor": run_file_cases("noise_step", "long_weak");
      "offsets": run_file_cases("cfo_small", "cfo_large");
      "leak": begin
        watchdog_ns = 1.0e6;
        run_case("leak", TIMING_FILE, 0);
      end
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
