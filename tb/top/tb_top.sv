`timescale 1ns/1ps

module tb_top;

  logic sample_clk;
  logic core_clk;
  logic tck_free;
  bit tck_stopped;
  wire tck = tck_free && !tck_stopped;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  `include "top_ports.svh"

  // packet and register codes
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] TARGET_TOP = 4'd15;

  localparam logic [3:0] PKT_RESPONSE = 4'd1;
  localparam logic [3:0] PKT_EVENT = 4'd2;
  localparam logic [3:0] PKT_LSIG = 4'd3;
  localparam logic [3:0] PKT_BITMAP = 4'd4;
  localparam logic [3:0] PKT_LOSS = 4'd5;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int MACROS = 19;
  localparam int BIST_RELEASE_CYCLES = 16;

  // run control; nothing at the ports is judged before the core reset has acted
  `include "bench_control.svh"

  bit reset_acted;
  bit reset_at_last_edge;
  wire reset_closed = !core_rst_n && reset_at_last_edge;
  real core_clock_period;
  real sample_period;
  real tck_period;
  longint core_cycle;

  function automatic string run_position();
    return $sformatf("core cycle %0d", core_cycle);
  endfunction

  function automatic string run_summary();
    return $sformatf("tb_top %s: %0d errors, %0d core cycles, %0d packets out, %0d requests in",
                     test, errors, core_cycle, packets_out, requests_accepted);
  endfunction

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ---------------------------------------------------------------- resets

  // minimum reset lengths, in ns of the reset's own domain
  real core_reset_min_ns;
  real sample_reset_min_ns;
  real tap_reset_min_ns;

  task automatic assert_core_reset(input real length_ns);
    core_rst_n = 1'b0;
    reset_register_model();
    expected_responses.delete();
    value_read_pending = 1'b0;
    out_hold_exempt = 1'b1;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic assert_sample_reset(input real length_ns);
    sample_rst_n = 1'b0;
    #(length_ns);
    sample_rst_n = 1'b1;
  endtask

  // one reset alone at its minimum length
  localparam int RESET_CORE = 0;
  localparam int RESET_SAMPLE = 1;
  localparam int RESET_TAP = 2;

  task automatic assert_reset_alone(input int which);
    case (which)
      RESET_CORE: assert_core_reset(core_reset_min_ns);
      RESET_SAMPLE: assert_sample_reset(sample_reset_min_ns);
      default: assert_tap_reset(tap_reset_min_ns);
    endcase
  endtask

  // tms stays high across the release, which the TAP's reset synchronizer delays by two tck edges
  task automatic assert_tap_reset(input real length_ns);
    logic ignored;
    @(negedge tck);
    tms = 1'b1;
    #(random_range(0, 9000) / 1000.0);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
    repeat (3)
      tap_cycle(1'b1, 1'b0, ignored);
  endtask

  // ---------------------------------------------------------------- sample source

  localparam int SAMPLE_WORDS = 131072;
  logic [24:0] sample_memory [0:SAMPLE_WORDS-1];
  int sample_count;
  int sample_position;
  bit sample_playing;
  bit sample_loop;
  int samples_sent;
  logic [15:0] noise_lfsr;
  bit sample_noise;
  int sample_burst;
  realtime round_send_time[$];

  task automatic load_samples(input string path);
    for (int index = 0; index < SAMPLE_WORDS; index++)
      sample_memory[index] = 25'h1000000;
    $readmemh(path, sample_memory);
    sample_count = 0;
    while (sample_count < SAMPLE_WORDS && sample_memory[sample_count][24] == 1'b0)
      sample_count++;
    if (sample_count == 0)
      fail($sformatf("no samples in %s", path));
    sample_position = 0;
  endtask

  // samples change on the falling edge of sample_clk; sample_valid is high every cycle while playing
  always @(negedge sample_clk) begin
    if (sample_playing && sample_position < sample_count) begin
      if (sample_position % 16 == 0)
        round_send_time.push_back($realtime);
      design_idle = 1'b0;
      sample_valid <= 1'b1;
      sample_i <= sample_memory[sample_position][23:12];
      sample_q <= sample_memory[sample_position][11:0];
      sample_position <= (sample_loop && sample_position == sample_count - 1) ? 0 : sample_position + 1;
      samples_sent <= samples_sent + 1;
    end else if (sample_noise || sample_burst > 0) begin
      if (sample_burst > 0)
        sample_burst <= sample_burst - 1;
      design_idle = 1'b0;
      noise_lfsr <= lfsr_next(noise_lfsr);
      sample_valid <= 1'b1;
      sample_i <= {{8{noise_lfsr[3]}}, noise_lfsr[3:0]};
      sample_q <= {{8{noise_lfsr[7]}}, noise_lfsr[7:4]};
      samples_sent <= samples_sent + 1;
    end else begin
      sample_valid <= 1'b0;
      sample_i <= 12'd0;
      sample_q <= 12'd0;
    end
  end

  // ---------------------------------------------------------------- register model

  `include "register_model.svh"

  // ---------------------------------------------------------------- mac_in driver and acceptance monitor

  logic [63:0] request_queue[$];
  bit request_gaps;
  bit mac_in_taken;
  int requests_accepted;
  longint last_accept_cycle;
  int accept_spacing;

  // expected read responses, in the order their reads were accepted
  typedef struct {
    logic [3:0] target;
    logic [7:0] tag;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] compare_mask;
    bit error;
    longint accept_cycle;
  } response_t;

  response_t expected_responses[$];

  function automatic logic [63:0] request_packet(input logic [3:0] opcode, input logic [3:0] target,
                                                 input logic [7:0] tag, input logic [7:0] address,
                                                 input logic [31:0] data);
    return {opcode, target, tag, 8'h00, address, data};
  endfunction

  task automatic mac_write(input logic [3:0] target, input logic [7:0] address, input logic [31:0] data);
    request_queue.push_back(request_packet(OP_WRITE, target, 8'h00, address, data));
  endtask

  task automatic mac_read(input logic [3:0] target, input logic [7:0] address, input logic [7:0] tag);
    request_queue.push_back(request_packet(OP_READ, target, tag, address, 32'd0));
  endtask

  // a select and the read it applies to must not interleave with another process's requests
  bit link_held;

  task automatic link_acquire();
    while (link_held)
      @(posedge core_clk);
    link_held = 1'b1;
  endtask

  task automatic link_release();
    link_held = 1'b0;
  endtask

  // a read whose value the run uses rather than checks
  task automatic mac_read_value(input logic [3:0] target, input logic [7:0] address, output logic [31:0] value);
    int responses;
    longint start;
    wait_requests_done(4000);
    responses = response_packets.size();
    value_read_pending = 1'b1;
    request_queue.push_back(request_packet(OP_READ, target, 8'hc0, address, 32'd0));
    start = core_cycle;
    while (response_packets.size() == responses && core_cycle - start < 4000)
      @(posedge core_clk);
    #0.001;
    if (response_packets.size() == responses)
      fail($sformatf("no response to a read of %0d:%02h", target, address));
    value = last_response_data;
  endtask

  task automatic wait_requests_done(input int limit_cycles);
    longint start;
    start = core_cycle;
    while ((request_queue.size() != 0 || mac_in_valid || expected_responses.size() != 0)
           && core_cycle - start < limit_cycles)
      @(posedge core_clk);
    if (request_queue.size() != 0 || mac_in_valid)
      fail($sformatf("%0d requests not accepted within %0d cycles", request_queue.size() + mac_in_valid, limit_cycles));
    if (expected_responses.size() != 0)
      fail($sformatf("%0d read responses missing after %0d cycles", expected_responses.size(), limit_cycles));
  endtask

  // requests change on the falling edge; mac_in_ready must not move when valid or data do
  always @(negedge core_clk) begin
    logic ready_before;
    ready_before = mac_in_ready;
    if (mac_in_valid && mac_in_taken)
      mac_in_valid = 1'b0;
    if (!mac_in_valid && request_queue.size() != 0 && !(request_gaps && $urandom_range(0, 3) == 0)) begin
      mac_in_data = request_queue.pop_front();
      mac_in_valid = 1'b1;
    end else if (!mac_in_valid) begin
      mac_in_data = {$urandom, $urandom};
    end
    #0.001;
    if (reset_acted && mac_in_ready !== ready_before && core_rst_n)
      fail("mac_in_ready changed with mac_in_valid or mac_in_data");
  end

  // BIST window in which the MAC ports must be closed and mac_busy all ones
  bit bist_window;
  bit reset_window;

  always @(posedge core_clk) begin
    logic [3:0] opcode;
    logic [3:0] target;
    response_t expected;
    mac_in_taken = mac_in_valid && mac_in_ready;
    if (reset_acted && mac_in_ready && reset_closed)
      fail("mac_in_ready high while core_rst_n is asserted");
    if (reset_acted && mac_out_valid && reset_closed)
      fail("mac_out_valid high while core_rst_n is asserted");
    if (mac_in_ready && (bist_window || reset_window))
      fail("mac_in_ready high during BIST or its release delay");
    if (mac_in_valid && mac_in_ready) begin
      requests_accepted = requests_accepted + 1;
      if (expected_responses.size() != 0)
        fail("request accepted while a read response is outstanding");
      opcode = mac_in_data[63:60];
      target = mac_in_data[59:56];
      if (core_cycle - last_accept_cycle < accept_spacing)
        fail($sformatf("request accepted %0d cycles after the previous one, %0d required",
                       core_cycle - last_accept_cycle, accept_spacing));
      accept_spacing = (target <= 4'd3 && opcode == OP_WRITE) ? 6 : 3;
      last_accept_cycle = core_cycle;
      if (opcode == OP_WRITE && (target <= 4'd3 || target == TARGET_TOP))
        register_write(target, mac_in_data[39:32], mac_in_data[31:0]);
      if (opcode == OP_READ) begin
        expected.target = target;
        expected.tag = mac_in_data[55:48];
        expected.address = mac_in_data[39:32];
        expected.accept_cycle = core_cycle;
        expected.error = !(target <= 4'd3 || target == TARGET_TOP);
        expected.data = 32'd0;
        expected.compare_mask = 32'hffff_ffff;
        if (!expected.error)
          register_expectation(target, mac_in_data[39:32], expected.data, expected.compare_mask);
        if (value_read_pending && expected.tag == 8'hc0) begin
          expected.compare_mask = 32'd0;
          value_read_pending = 1'b0;
        end
        expected_responses.push_back(expected);
      end
    end
  end

  // ---------------------------------------------------------------- mac_out monitor

  typedef struct {
    logic [63:0] data;
    longint cycle;
    realtime time_ns;
    int order;
    longint present_cycle;
  } packet_t;

  logic [31:0] last_response_data;
  bit value_read_pending;
  packet_t event_packets[$];
  packet_t lsig_packets[$];
  packet_t bitmap_packets[$];
  packet_t loss_packets[$];
  packet_t response_packets[$];
  int packets_out;

  bit out_ready_random;
  bit out_stall;
  int reports_timed;
  logic out_valid_last;
  logic out_ready_last;
  logic [63:0] out_data_last;
  bit out_hold_exempt;
  longint out_present_cycle;

  always @(negedge core_clk) begin
    if (out_stall)
      mac_out_ready <= 1'b0;
    else if (out_ready_random && reports_timed == 0)
      mac_out_ready <= ($urandom_range(0, 3) != 0);
    else
      mac_out_ready <= 1'b1;
  end

  function automatic string hex64(input logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  task automatic check_zero_bits(input logic [63:0] packet, input logic [63:0] used_mask);
    if ((packet & ~used_mask) != 64'd0)
      fail($sformatf("packet %s has nonzero bits outside its fields", hex64(packet)));
  endtask

  always @(posedge core_clk) begin
    packet_t entry;
    response_t expected;
    logic [63:0] packet;
    if (reset_acted && core_rst_n && !out_hold_exempt && out_valid_last && !out_ready_last) begin
      if (!mac_out_valid)
        fail("mac_out_valid dropped before the transfer");
      else if (mac_out_data !== out_data_last)
        fail($sformatf("mac_out_data changed from %s to %s before the transfer", hex64(out_data_last), hex64(mac_out_data)));
    end
    if (reset_acted && mac_out_valid && (bist_window || reset_window))
      fail("mac_out_valid high during BIST or its release delay");
    out_hold_exempt = 1'b0;
    if (mac_out_valid && !(out_valid_last && !out_ready_last))
      out_present_cycle = core_cycle - 1;
    out_valid_last = mac_out_valid;
    out_ready_last = mac_out_ready;
    out_data_last = mac_out_data;
    if (reset_acted && core_rst_n && mac_out_valid && mac_out_ready) begin
      packet = mac_out_data;
      packets_out = packets_out + 1;
      entry.data = packet;
      entry.cycle = core_cycle;
      entry.time_ns = $realtime;
      entry.order = packets_out;
      entry.present_cycle = out_present_cycle;
      case (packet[63:60])
        PKT_RESPONSE: begin
          check_zero_bits(packet, 64'hffff_80ff_ffff_ffff);
          response_packets.push_back(entry);
          last_response_data = packet[31:0];
          if (expected_responses.size() == 0) begin
            fail($sformatf("read response %s with no read outstanding", hex64(packet)));
          end else begin
            expected = expected_responses.pop_front();
            if (packet[59:56] != expected.target || packet[55:48] != expected.tag
                || packet[39:32] != expected.address || packet[47] != expected.error
                || ((packet[31:0] ^ expected.data) & expected.compare_mask) != 32'd0)
              fail($sformatf("read response %s, expected target %0d tag %02h error %0d address %02h data %08h",
                             hex64(packet), expected.target, expected.tag, expected.error,
                             expected.address, expected.data));
            if (expected.error && packet[31:0] != 32'd0)
              fail($sformatf("error response %s carries nonzero data", hex64(packet)));
          end
        end
        PKT_EVENT: begin
          check_zero_bits(packet, 64'hffff_ffff_f0ff_ffff);
          if (packet[55:52] < 4'd1 || packet[55:52] > 4'd5)
            fail($sformatf("event packet %s has unknown kind", hex64(packet)));
          event_packets.push_back(entry);
        end
        PKT_LSIG: begin
          check_zero_bits(packet, 64'hffff_ffff_ff80_ffff);
          if (packet[55:52] > 4'd4)
            fail($sformatf("L-SIG report %s has unknown status", hex64(packet)));
          lsig_packets.push_back(entry);
        end
        PKT_BITMAP: begin
          check_zero_bits(packet, 64'hf000_0000_ffff_ffff);
          bitmap_packets.push_back(entry);
          match_bitmap(packet);
        end
        PKT_LOSS: begin
          check_zero_bits(packet, 64'hf000_ffff_ffff_0001);
          loss_packets.push_back(entry);
        end
        default:
          fail($sformatf("packet %s has unknown type", hex64(packet)));
      endcase
    end
  end

  // ---------------------------------------------------------------- mac_busy monitor

  // The core reset closes the ports at the first core_clk edge after it falls, so they are judged
  // from the edge after that. Power-up values are judged only after the reset has acted.
  int core_reset_edges;
  logic [15:0] busy_last;
  longint busy_changes;

  always @(posedge core_clk)
    reset_at_last_edge <= !core_rst_n;

  // A fall at least the MAC output budget ahead of the next edge closes mac_in_ready at that edge,
  // so that no request is taken there.
  localparam real READY_CLOSE_NS = 0.5;

  always @(negedge core_rst_n) begin
    realtime fall_time;
    fall_time = $realtime;
    @(posedge core_clk);
    if (reset_acted && mac_in_ready && $realtime - fall_time >= READY_CLOSE_NS)
      fail($sformatf("mac_in_ready high at the first core_clk edge, %0.3f ns after core_rst_n fell",
                     $realtime - fall_time));
    #0.001;
    if (reset_acted && !core_rst_n && (mac_busy !== 16'hffff || mac_in_ready !== 1'b0 || mac_out_valid !== 1'b0))
      fail($sformatf("mac_busy %04h, mac_in_ready %b, mac_out_valid %b after the first edge of a core reset",
                     mac_busy, mac_in_ready, mac_out_valid));
  end

  // every functional change of mac_busy is reported once, in order, unless it was held back
  typedef struct {
    logic [15:0] value;
    int index_low;
    int index_high;
  } busy_change_t;

  busy_change_t busy_queue[$];
  int bitmaps_skipped;
  bit index_tracking;

  // sample_index from the times the rounds' first samples were sent
  function automatic int rounds_before(input realtime limit);
    int count;
    count = 0;
    while (count < round_send_time.size() && round_send_time[count] <= limit)
      count++;
    return count;
  endfunction

  // the sample indices that mac_busy can reflect now, from the FIFO's and the partitions' delay
  task automatic busy_indices(output int low, output int high);
    low = rounds_before($realtime - (1.5 * sample_period + 68.0 * core_period));
    high = rounds_before($realtime - (1.5 * sample_period + 58.0 * core_period));
  endtask

  always @(posedge core_clk) begin
    busy_change_t change;
    if (reset_acted && reset_closed && mac_busy !== 16'hffff)
      fail($sformatf("mac_busy %04h during core reset", mac_busy));
    if ((bist_window || reset_window) && mac_busy !== 16'hffff)
      fail($sformatf("mac_busy %04h during BIST or its release delay", mac_busy));
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 3)
      reset_acted = 1'b1;
    if (!core_rst_n || bist_window || bist_enable_reference) begin
      busy_queue.delete();
    end else if (reset_acted && mac_busy !== busy_last && register_value[register_key(TARGET_TOP, 8'h01)][1]) begin
      change.value = mac_busy;
      busy_indices(change.index_low, change.index_high);
      busy_queue.push_back(change);
    end
    if (mac_busy !== busy_last)
      busy_changes = busy_changes + 1;
    busy_last = mac_busy;
  end

  // a held-back change carries the latest bitmap, so the earlier ones it replaced are skipped
  task automatic match_bitmap(input logic [63:0] packet);
    int found;
    found = -1;
    foreach (busy_queue[index]) begin
      if (found < 0 && busy_queue[index].value == packet[15:0]
          && (!index_tracking || (packet[31:16] >= busy_queue[index].index_low
                                  && packet[31:16] <= busy_queue[index].index_high)))
        found = index;
    end
    if (found < 0) begin
      fail($sformatf("bitmap change %s matches no change of mac_busy at that sample index", hex64(packet)));
    end else begin
      bitmaps_skipped += found;
      for (int index = 0; index <= found; index++)
        void'(busy_queue.pop_front());
    end
  endtask

  // ---------------------------------------------------------------- TAP driver and monitor

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  tap_state_t tap_state;
  bit tap_known;
  int tap_reset_edges;
  realtime tck_fall_time;
  realtime trst_fall_time;
  longint update_dr_cycle;
  longint capture_dr_cycle;
  realtime capture_dr_time;
  int tdo_edges_checked;
  logic [3:0] ir_shift;
  logic [3:0] ir_reference;
  logic dr_last_bit;
  bit bist_enable_reference;
  longint bist_enable_cycle;
  longint bist_disable_cycle;

  // reference controller: tdo_en must be high exactly in the shift states
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
      tap_reset_edges <= tap_reset_edges + 1;
      if (tap_reset_edges >= 1)
        tap_known <= 1'b1;
      ir_reference <= IR_IDCODE;
      if (bist_enable_reference)
        bist_disable_cycle <= core_cycle;
      bist_enable_reference <= 1'b0;
    end else begin
      if (tap_known && tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR))
        fail($sformatf("tdo_en %b in TAP state %s", tdo_en, tap_state.name()));
      case (tap_state)
        TAP_CAPTURE_IR:
          ir_shift <= 4'b0001;
        TAP_SHIFT_IR:
          ir_shift <= {tdi, ir_shift[3:1]};
        TAP_CAPTURE_DR: begin
          capture_dr_cycle <= core_cycle;
          capture_dr_time <= $realtime;
          dr_last_bit <= bist_enable_reference;
        end
        TAP_SHIFT_DR:
          dr_last_bit <= tdi;
        default: ;
      endcase
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // IEEE 1149.1 latches the instruction and the data register outputs on the falling edge of tck
  // in Update-IR and Update-DR, and resets them on the falling edge in Test-Logic-Reset
  always @(negedge tck) begin
    if (trst_n) begin
      case (tap_state)
        TAP_RESET: begin
          ir_reference <= IR_IDCODE;
          if (bist_enable_reference)
            bist_disable_cycle <= core_cycle;
          bist_enable_reference <= 1'b0;
        end
        TAP_UPDATE_IR:
          ir_reference <= ir_shift;
        TAP_UPDATE_DR: begin
          update_dr_cycle <= core_cycle;
          if (ir_reference == IR_BIST_CTRL) begin
            if (dr_last_bit && !bist_enable_reference)
              bist_enable_cycle <= core_cycle;
            if (!dr_last_bit && bist_enable_reference)
              bist_disable_cycle <= core_cycle;
            bist_enable_reference <= dr_last_bit;
          end
        end
        default: ;
      endcase
    end
  end

  // MAC ports closed from a few cycles after the enable until the release delay after it falls
  localparam int BIST_SYNC_MAX = 5;
  longint core_release_cycle;
  bit select_possible;
  longint select_fall_cycle;
  localparam int BIST_REOPEN = 22;

  always @(negedge core_clk) begin
    // a core reset drops the select; with the enable still set it rises again after the reset's release
    if (!core_rst_n)
      core_release_cycle <= core_cycle + 2;
    bist_window <= bist_enable_reference && core_rst_n && core_cycle >= bist_enable_cycle + BIST_SYNC_MAX
                   && core_cycle >= core_release_cycle + BIST_SYNC_MAX;

    // the hold lasts 16 cycles after the select falls, by the enable or by a core reset
    select_possible <= bist_enable_reference && core_rst_n;
    if (select_possible && !(bist_enable_reference && core_rst_n))
      select_fall_cycle <= core_cycle;
    reset_window <= !bist_window && select_fall_cycle > 0 && core_cycle >= select_fall_cycle
                    && core_cycle <= select_fall_cycle + BIST_RELEASE_CYCLES + 1;
  end

  always @(negedge tck)
    tck_fall_time = $realtime;

  always @(negedge trst_n)
    trst_fall_time = $realtime;

  // tdo and tdo_en come from falling-edge flops: they may move only at a falling edge of tck
  always @(tdo or tdo_en) begin
    if (tap_known && trst_n && $realtime != tck_fall_time && $realtime != trst_fall_time)
      fail($sformatf("tdo or tdo_en changed %0.3f ns after the falling edge of tck", $realtime - tck_fall_time));
    tdo_edges_checked = tdo_edges_checked + 1;
  end

  // one TAP cycle: tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic tap_cycle(input logic mode, input logic data, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    data_out = tdo;
    #1;
  endtask

  task automatic tap_reset_by_tms();
    logic ignored;
    for (int step = 0; step < 5; step++)
      tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  // from Run-Test/Idle to Capture-IR or Capture-DR
  task automatic tap_to_capture(input bit instruction);
    logic ignored;
    tap_cycle(1'b1, 1'b0, ignored);
    if (instruction)
      tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle; a split above zero stays in Pause after that many
  // bits and goes back through Exit2
  task automatic tap_shift(input bit instruction, input int length, input int split,
                           input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = 64'd0;
    tap_to_capture(instruction);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int position = 0; position < length; position++) begin
      tap_cycle(position == split - 1 || position == length - 1, data_in[position], bit_out);
      data_out[position] = bit_out;
      if (position == split - 1) begin
        repeat (3)
          tap_cycle(1'b0, 1'b0, bit_out);
        tap_cycle(1'b1, 1'b0, bit_out);
        tap_cycle(1'b0, 1'b0, bit_out);
      end
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
  endtask

  // Capture, Exit1 and Update with no shift
  task automatic tap_capture_only(input bit instruction);
    logic bit_out;
    tap_to_capture(instruction);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, 0, {60'd0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %04b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(1'b0, length, 0, data_in, data_out);
  endtask

  // ---------------------------------------------------------------- BIST through the TAP

  logic [MACROS-1:0] expected_bist_fail;
  longint bist_start_cycle;
  longint bist_done_cycle;

  task automatic bist_enable(input bit enable);
    logic [63:0] captured;
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, {63'd0, enable}, captured);
  endtask

  // shifts only the done bit until it reads 1; returns the core cycle of that Capture-DR
  task automatic bist_wait_done(input int limit_polls, output bit done);
    logic [63:0] captured;
    tap_instruction(IR_BIST_STATUS);
    done = 1'b0;
    for (int poll = 0; poll < limit_polls && !done; poll++) begin
      tap_data(1, 64'd0, captured);
      done = captured[0];
    end
  endtask

  task automatic bist_read_status(output logic [19:0] status);
    logic [63:0] captured;
    tap_instruction(IR_BIST_STATUS);
    tap_data(20, 64'd0, captured);
    status = captured[19:0];
  endtask

  // index of the macro that +mem_fault names, from its instance path
  function automatic int fault_macro(input string pattern);
    string names[MACROS];
    names[0] = "u_ce_ram";
    names[1] = "u_sym_ram";
    names[2] = "u_survivor";
    for (int partition = 0; partition < 4; partition++) begin
      names[3 + 4 * partition] = $sformatf("u_segment%0d.u_hb4_bank0", partition);
      names[4 + 4 * partition] = $sformatf("u_segment%0d.u_hb4_bank1", partition);
      names[5 + 4 * partition] = $sformatf("u_segment%0d.u_history", partition);
      names[6 + 4 * partition] = $sformatf("u_segment%0d.u_metric", partition);
    end
    for (int index = 0; index < MACROS; index++)
      if (names[index] == pattern)
        return index;
    return -1;
  endfunction

  task automatic expected_fault(output logic [MACROS-1:0] bits);
    string fault;
    int fault_index;
    bits = '0;
    if ($value$plusargs("mem_fault=%s", fault)) begin
      fault_index = fault_macro(fault);
      if (fault_index < 0)
        fail($sformatf("+mem_fault=%s names no single macro", fault));
      else
        bits[fault_index] = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------- start-up

  // clocks run in their own processes, so that no fork of a run can stop them
  bit clocks_go = 1'b0;

  task automatic clock_from_start(ref logic clock, ref real period);
    wait (clocks_go);
    run_clock(clock, period, period * ($urandom_range(0, 999) / 1000.0));
  endtask

  initial
    clock_from_start(core_clk, core_clock_period);

  initial
    clock_from_start(sample_clk, sample_period);

  initial
    clock_from_start(tck_free, tck_period);

  task automatic start_clocks();
    clocks_go = 1'b1;
  endtask

  task automatic initialize();
    errors = 0;
    finishing = 1'b0;
    core_cycle = 0;
    sample_rst_n = 1'b0;
    core_rst_n = 1'b0;
    trst_n = 1'b0;
    sample_valid = 1'b0;
    sample_i = 12'd0;
    sample_q = 12'd0;
    sample_playing = 1'b0;
    sample_loop = 1'b0;
    sample_noise = 1'b0;
    sample_burst = 0;
    sample_count = 0;
    sample_position = 0;
    samples_sent = 0;
    noise_lfsr = 16'hace1;
    mac_in_valid = 1'b0;
    mac_in_data = 64'd0;
    mac_in_taken = 1'b0;
    request_gaps = 1'b0;
    link_held = 1'b0;
    following = 1'b0;
    case_generation = 0;
    probes_running = 0;
    value_read_pending = 1'b0;
    last_response_data = 32'd0;
    requests_accepted = 0;
    last_accept_cycle = -100;
    accept_spacing = 3;
    design_idle = 1'b1;
    mac_out_ready = 1'b1;
    out_ready_random = 1'b0;
    out_stall = 1'b0;
    out_valid_last = 1'b0;
    out_ready_last = 1'b0;
    out_data_last = 64'd0;
    out_hold_exempt = 1'b1;
    out_present_cycle = 0;
    reports_timed = 0;
    timelines_running = 0;
    timeline_checks = 0;
    case_sent = 1'b0;
    packets_out = 0;
    core_reset_edges = 0;
    reset_acted = 1'b0;
    busy_last = 16'hffff;
    busy_changes = 0;
    bitmaps_skipped = 0;
    index_tracking = 1'b0;
    drops_allowed = 1'b0;
    report_control = 32'h3;
    report_mask = 32'h3e;
    events_missing = 0;
    lsig_missing = 0;
    busy_checking = 1'b0;
    busy_checks = 0;
    bist_window = 1'b0;
    reset_window = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    tap_known = 1'b0;
    tap_reset_edges = 0;
    core_release_cycle = 0;
    select_possible = 1'b0;
    select_fall_cycle = 0;
    tap_state = TAP_RESET;
    ir_shift = 4'd0;
    ir_reference = IR_IDCODE;
    dr_last_bit = 1'b0;
    bist_enable_reference = 1'b0;
    bist_enable_cycle = 0;
    bist_disable_cycle = 0;
    tck_fall_time = 0;
    trst_fall_time = 0;
    tdo_edges_checked = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'd0;
    expected_bist_fail = '0;
  endtask

  // all three resets from power-up, released in random order
  task automatic power_up_reset();
    #(random_range(100, 400) * 1.0);
    fork
      begin
        #(random_range(0, 20000) / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        #(random_range(0, 20000) / 1000.0);
        sample_rst_n = 1'b1;
      end
      begin
        #(random_range(0, 20000) / 1000.0);
        trst_n = 1'b1;
      end
    join
    repeat (8) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------- runs

  task automatic run_tap();
    logic [63:0] idcode;
    logic [63:0] captured;
    logic ignored;
    watchdog_ns = $realtime + 20000.0;
    tap_reset_by_tms();
    tap_data(32, 64'd0, idcode);
    if (idcode[0] !== 1'b1)
      fail($sformatf("IDCODE %08h after reset has bit 0 clear", idcode[31:0]));
    tap_instruction(IR_IDCODE);
    tap_data(32, 64'd0, captured);
    if (captured[31:0] !== idcode[31:0])
      fail($sformatf("IDCODE %08h differs from the one selected by reset, %08h", captured[31:0], idcode[31:0]));
    tap_instruction(IR_BYPASS);
    tap_data(8, 64'h00a5, captured);
    if (captured[7:0] !== 8'h4a)
      fail($sformatf("BYPASS returned %02h for a5, expected 4a", captured[7:0]));
    for (int code = 0; code < 16; code++) begin
      if (code != IR_IDCODE && code != IR_BIST_CTRL && code != IR_BIST_STATUS) begin
        tap_instruction(code);
        tap_data(8, 64'h0033, captured);
        if (captured[7:0] !== 8'h66)
          fail($sformatf("instruction %04b returned %02h for 33, expected the bypass register", code, captured[7:0]));
      end
    end
    // pauses in both shifts, and captures with no shift, change nothing
    tap_shift(1'b1, 4, 2, {60'd0, IR_IDCODE}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %04b in a paused shift", captured[3:0]));
    tap_shift(1'b0, 32, 13, 64'd0, captured);
    if (captured[31:0] !== idcode[31:0])
      fail($sformatf("IDCODE %08h in a paused shift, expected %08h", captured[31:0], idcode[31:0]));
    tap_capture_only(1'b1);
    tap_capture_only(1'b0);
    tap_data(32, 64'd0, captured);
    if (captured[31:0] !== idcode[31:0])
      fail($sformatf("IDCODE %08h after captures with no shift", captured[31:0]));
    tap_instruction(IR_BYPASS);
    assert_tap_reset(tap_reset_min_ns);
    tap_cycle(1'b0, 1'b0, ignored);
    tap_data(32, 64'd0, captured);
    if (captured[31:0] !== idcode[31:0])
      fail($sformatf("data register %08h after trst_n, expected IDCODE %08h", captured[31:0], idcode[31:0]));
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_data(32, 64'd0, captured);
    if (captured[31:0] !== idcode[31:0])
      fail($sformatf("data register %08h after five tms ones, expected IDCODE %08h", captured[31:0], idcode[31:0]));
  endtask

  // tck stops low right after a falling edge and restarts with tms set for its next rising edge
  task automatic tck_stop();
    @(negedge tck);
    tck_stopped = 1'b1;
  endtask

  task automatic tck_restart(input logic mode);
    tms = mode;
    tdi = 1'b0;
    @(negedge tck_free);
    tck_stopped = 1'b0;
    @(posedge tck);
    #1;
  endtask

  // the BIST enable written through an Update-DR at which tck stops
  task automatic dr_update_stopped(input logic enable);
    logic ignored;
    tap_to_capture(1'b0);
    tap_cycle(1'b0, 1'b0, ignored);
    tap_cycle(1'b1, enable, ignored);
    tap_cycle(1'b1, 1'b0, ignored);
    tck_stop();
  endtask

  // waits with tck stopped for the link to reach the given state; returns the core cycles taken
  task automatic wait_link(input bit closed, input int limit_cycles, output int cycles);
    cycles = 0;
    while (cycles < limit_cycles && (closed ? (mac_in_ready !== 1'b0 || mac_busy !== 16'hffff) : mac_in_ready !== 1'b1)) begin
      @(posedge core_clk);
      #0.001;
      cycles++;
    end
  endtask

  localparam int SELECT_CYCLES_MAX = 8;
  localparam int REOPEN_CYCLES_MAX = BIST_REOPEN + SELECT_CYCLES_MAX;

  task automatic run_tap_update();
    logic ignored;
    logic [63:0] captured;
    int cycles;
    watchdog_ns = $realtime + 100000.0;
    tap_reset_by_tms();

    // Update-IR with tck stopped: the DR scan after the restart acts on BIST_CTRL
    tap_to_capture(1'b1);
    tap_cycle(1'b0, 1'b0, ignored);
    for (int position = 0; position < 4; position++)
      tap_cycle(position == 3, IR_BIST_CTRL[position], ignored);
    tap_cycle(1'b1, 1'b0, ignored);
    tck_stop();
    repeat (50) @(posedge core_clk);
    tck_restart(1'b0);
    if (mac_in_ready !== 1'b1)
      fail("mac_in_ready low before the BIST enable was written");

    // Update-DR sets the enable, and the select closes the link with tck stopped
    dr_update_stopped(1'b1);
    wait_link(1'b1, 300, cycles);
    if (cycles > SELECT_CYCLES_MAX)
      fail($sformatf("link still open %0d core cycles after the falling edge in Update-DR, tck stopped", cycles));
    repeat (300) @(posedge core_clk);
    tck_restart(1'b0);

    // Update-DR clears it, and the link reopens after the release delay with tck stopped
    dr_update_stopped(1'b0);
    wait_link(1'b0, 300, cycles);
    if (cycles > REOPEN_CYCLES_MAX)
      fail($sformatf("link still closed %0d core cycles after the enable was cleared in Update-DR, tck stopped", cycles));
    out_hold_exempt = 1'b1;
    tck_restart(1'b0);

    // Test-Logic-Reset clears it, entered at the fifth tms one from Shift-IR
    bist_enable(1'b1);
    wait_link(1'b1, 300, cycles);
    tap_to_capture(1'b1);
    tap_cycle(1'b0, 1'b0, ignored);
    for (int step = 0; step < 5; step++)
      tap_cycle(1'b1, 1'b0, ignored);
    tck_stop();
    wait_link(1'b0, 300, cycles);
    if (cycles > REOPEN_CYCLES_MAX)
      fail($sformatf("link still closed %0d core cycles after Test-Logic-Reset was entered, tck stopped", cycles));
    out_hold_exempt = 1'b1;
    tck_restart(1'b0);

    // Test-Logic-Reset also selected IDCODE, and the link carries requests again
    tap_data(32, 64'd0, captured);
    if (captured[31:0] !== 32'h1cca_0001)
      fail($sformatf("IDCODE %08h after Test-Logic-Reset with tck stopped", captured[31:0]));
    mac_write(TARGET_TOP, 8'h0f, 32'h0bad_cafe);
    mac_read(TARGET_TOP, 8'h0f, 8'h41);
    wait_requests_done(400);
  endtask

  task automatic run_bist();
    bit done;
    logic [19:0] status;
    watchdog_ns = $realtime + 200000.0;
    expected_fault(expected_bist_fail);
    tap_reset_by_tms();
    bist_enable(1'b1);
    bist_start_cycle = update_dr_cycle;
    bist_wait_done(400, done);
    bist_done_cycle = capture_dr_cycle;
    if (!done)
      fail("BIST done never read through the TAP");
    bist_read_status(status);
    if (status[0] !== 1'b1)
      fail("BIST status lost done");
    if (status[19:1] !== expected_bist_fail)
      fail($sformatf("BIST fail bits %05h, expected %05h", status[19:1], expected_bist_fail));
    $display("FIGURE bist_cycles %0d", bist_done_cycle - bist_start_cycle);
    bist_enable(1'b0);
    bist_check_release();
  endtask

  // function returns by the release delay plus the synchronizer after the enable falls
  task automatic bist_check_release();
    #1;
    while (core_cycle < select_fall_cycle + BIST_REOPEN || core_cycle < bist_disable_cycle + BIST_REOPEN)
      @(posedge core_clk);
    @(negedge core_clk);
    if (!mac_in_ready)
      fail($sformatf("mac_in_ready still low %0d cycles after the BIST enable fell", core_cycle - bist_disable_cycle));
    out_hold_exempt = 1'b1;
  endtask

  // ---------------------------------------------------------------- sample stream count

  // The partitions' sample index steps once every 16 words delivered by the sample FIFO. Words
  // are sent in counted bursts with the pipeline drained before each read, so a duplicated or lost
  // word moves the step and shows in the index read back.
  localparam logic [7:0] REG_SAMPLE_INDEX = 8'h09;
  localparam int DRAIN_CYCLES = 160;

  int step_words;
  int step_reading;

  task automatic send_words(input int count);
    if (count <= 0)
      return;
    @(posedge sample_clk);
    sample_burst = count;
    while (sample_burst > 0)
      @(posedge sample_clk);
    @(posedge sample_clk);
    repeat (DRAIN_CYCLES) @(posedge core_clk);
  endtask

  // words in flight through the FIFO and the partitions
  task automatic drain_stream();
    repeat (4) @(posedge sample_clk);
    repeat (DRAIN_CYCLES) @(posedge core_clk);
  endtask

  task automatic read_sample_index(output int value);
    logic [31:0] first;
    logic [31:0] last;
    mac_read_value(4'd0, REG_SAMPLE_INDEX, first);
    mac_read_value(4'd3, REG_SAMPLE_INDEX, last);
    if (first[15:0] !== last[15:0])
      fail($sformatf("partitions 0 and 3 disagree on the sample index, %0d and %0d", first[15:0], last[15:0]));
    value = first[15:0];
  endtask

  // index expected after a given number of words since the core reset
  function automatic int expected_index(input int words);
    return step_reading + ((words - step_words + 16 * 4096) / 16) - 4096;
  endfunction

  // words to send, at least one, to stop one word short of the next step
  function automatic int words_to_step(input int words);
    int count;
    count = 1;
    while (((words + count - step_words) % 16 + 16) % 16 != 15)
      count++;
    return count;
  endfunction

  task automatic check_index(input string label, input int delivered);
    int reading;
    read_sample_index(reading);
    if (reading != expected_index(delivered))
      fail($sformatf("%s: sample index %0d after %0d words, expected %0d", label, reading, delivered,
                     expected_index(delivered)));
  endtask

  // from a core reset with no word delivered since: finds the word count at which the index steps
  task automatic calibrate_stream(output int delivered);
    int reading;
    int previous;
    send_words(64);
    delivered = 64;
    read_sample_index(previous);
    step_words = -1;
    for (int probe = 0; probe < 17 && step_words < 0; probe++) begin
      send_words(1);
      delivered++;
      read_sample_index(reading);
      if (reading == previous + 1) begin
        step_words = delivered;
        step_reading = reading;
      end else if (reading != previous) begin
        fail($sformatf("sample index moved from %0d to %0d on one word", previous, reading));
      end
      previous = reading;
    end
    if (step_words < 0) begin
      fail("sample index did not step within 17 words");
      step_words = delivered;
      step_reading = reading;
    end
    $display("stream: index steps at %0d words (reads %0d)", step_words, step_reading);
  endtask

  // the count delivered since the core reset lies in [low, high]; finds it and checks it exactly
  task automatic check_stream(input int low, input int high, input string label, output int delivered);
    int count;
    int reading;
    int last_plateau;
    count = words_to_step(low);
    send_words(count);
    read_sample_index(reading);
    last_plateau = expected_index(low + count);
    delivered = -1;
    if (reading == last_plateau) begin
      delivered = low + count;
    end else if (reading == last_plateau + 1 && high > low) begin
      // more than low words: the next plateau must end exactly where high would put it
      delivered = high + count;
    end else begin
      fail($sformatf("%s: sample index %0d, expected %0d for %0d to %0d words delivered",
                     label, reading, last_plateau, low, high));
    end
    if (delivered >= 0) begin
      count = words_to_step(delivered);
      send_words(count);
      delivered += count;
      check_index(label, delivered);
      send_words(1);
      delivered++;
      check_index(label, delivered);
    end
  endtask

  // ---------------------------------------------------------------- resets

  // one word, then the reset at each core cycle of its way through the FIFO
  localparam int TRANSFER_STEPS = 16;

  task automatic word_then_reset(input int which, input int step);
    @(negedge sample_clk);
    sample_burst = 1;
    @(posedge sample_clk);
    #(step * core_period + $urandom_range(0, 900) / 1000.0);
    assert_reset_alone(which);
    // a read held at the port through the reset is taken in the first cycle it is ready
    drain_stream();
  endtask

  // a read waiting at the port across the reset goes in the first cycle the port is ready
  task automatic read_across_reset(input int which);
    longint release_cycle;
    longint accept_cycle;
    int accepted;
    mac_read(4'd1, 8'h01, 8'h5e);
    wait (mac_in_valid);
    accepted = requests_accepted;
    @(negedge core_clk);
    assert_reset_alone(which);
    release_cycle = core_cycle;
    while (requests_accepted == accepted && core_cycle - release_cycle < 200)
      @(posedge core_clk);
    #0.001;
    if (requests_accepted == accepted)
      fail("read held across a reset never accepted");
    else if (which == RESET_CORE && core_cycle - release_cycle > 5)
      fail($sformatf("read held across the core reset accepted at the %0d-th edge after release, not the fifth",
                     core_cycle - release_cycle));
    wait_requests_done(400);
  endtask

  task automatic run_resets();
    int delivered;
    logic [31:0] value;
    watchdog_ns = $realtime + 400000.0;
    calibrate_stream(delivered);

    // core reset alone, from the word's write to its read and past it
    for (int step = 0; step < TRANSFER_STEPS; step++) begin
      word_then_reset(RESET_CORE, step);
      check_stream(0, 0, $sformatf("core reset %0d cycles after a word", step), delivered);
    end

    // sample reset alone; the word in flight may be dropped but never doubled
    for (int step = 0; step < TRANSFER_STEPS; step++) begin
      word_then_reset(RESET_SAMPLE, step);
      check_stream(delivered, delivered + 1, $sformatf("sample reset %0d cycles after a word", step), delivered);
    end

    // an access in the first cycle after each reset
    read_across_reset(RESET_CORE);
    read_across_reset(RESET_SAMPLE);
    mac_read_value(TARGET_TOP, 8'h0a, value);
    if (value !== 32'd0)
      fail($sformatf("SAMPLES_DROPPED reads %0d after a sample reset with no sample sent", value));

    slow_core_burst();
  endtask

  // A request waits at the port until mac_in_ready rises, and core_rst_n falls 100 ps after that
  // edge. No request may be taken at the next edge. The request stays with the MAC through the
  // reset and is taken once the port reopens, so a read is answered and a write takes effect.
  localparam real RESET_AFTER_EDGE_NS = 0.1;

  task automatic request_at_reset(input logic [63:0] packet, input string label);
    int accepted;
    bit waiting;
    longint start;
    wait_requests_done(2000);

    // a read ahead of it keeps mac_in_ready low until its response has left
    mac_read(TARGET_TOP, 8'h00, 8'h31);
    request_queue.push_back(packet);
    waiting = 1'b0;
    start = core_cycle;
    while (!waiting && core_cycle - start < 400) begin
      @(posedge core_clk);
      #(RESET_AFTER_EDGE_NS);
      waiting = mac_in_valid && mac_in_ready && mac_in_data === packet;
    end
    if (!waiting) begin
      fail($sformatf("%s: mac_in_ready never rose under the held request", label));
      return;
    end

    accepted = requests_accepted;
    fork
      assert_core_reset(core_reset_min_ns);
    join_none
    @(posedge core_clk);
    #0.001;
    if (requests_accepted != accepted)
      fail($sformatf("%s: request taken at the first edge after core_rst_n fell", label));
    wait (core_rst_n);

    start = core_cycle;
    while (requests_accepted == accepted && core_cycle - start < 200)
      @(posedge core_clk);
    #0.001;
    if (requests_accepted == accepted)
      fail($sformatf("%s: request held across the core reset never taken", label));
    wait_requests_done(400);
  endtask

  task automatic run_reset_request();
    watchdog_ns = $realtime + 100000.0;
    request_at_reset(request_packet(OP_WRITE, TARGET_TOP, 8'h00, 8'h0f, 32'h5a5a_c3c3), "SCRATCH write");
    mac_read(TARGET_TOP, 8'h0f, 8'h32);
    wait_requests_done(400);
    request_at_reset(request_packet(OP_READ, TARGET_TOP, 8'h33, 8'h0f, 32'd0), "top read");
    request_at_reset(request_packet(OP_READ, 4'd2, 8'h34, 8'h02, 32'd0), "partition read");
    request_at_reset(request_packet(OP_READ, 4'd9, 8'h35, 8'h00, 32'd0), "unknown target read");
  endtask

  // Words captured while the core reset holds the write side are all dropped. With the core clock
  // slower than three sample periods the FIFO fills, the read side still takes one word every three
  // cycles, and the words that find the FIFO full are dropped. SAMPLES_DROPPED counts both exactly.
  localparam real SLOW_CORE_PERIOD = 1.25;
  localparam real RESET_HOLD_NS = 120.0;
  localparam int RESET_WORDS = 20;
  localparam int PACED_WORDS = 240;

  task automatic slow_core_burst();
    logic [31:0] count_first;
    logic [31:0] count_last;
    int sent_before;
    int delivered;
    int dropped;
    int limit;
    mac_read_value(TARGET_TOP, 8'h0a, count_first);
    sent_before = samples_sent;
    fork
      assert_core_reset(RESET_HOLD_NS);
      begin
        repeat (3) @(posedge sample_clk);
        sample_burst = RESET_WORDS;
      end
    join
    drain_stream();

    core_clock_period = SLOW_CORE_PERIOD;
    repeat (20) @(posedge core_clk);
    send_words(PACED_WORDS);
    resync_stream($sformatf("core clock at %0.2f ns", SLOW_CORE_PERIOD), delivered);
    core_clock_period = core_period;
    repeat (20) @(posedge core_clk);

    dropped = samples_sent - sent_before - delivered;
    limit = int'($floor(PACED_WORDS * sample_period / (3.0 * SLOW_CORE_PERIOD))) + 9;
    mac_read_value(TARGET_TOP, 8'h0a, count_last);
    $display("slow core clock: %0d of %0d words delivered, %0d dropped in all, SAMPLES_DROPPED %0d to %0d",
             PACED_WORDS - (dropped - RESET_WORDS), PACED_WORDS, dropped, count_first[7:0], count_last[7:0]);
    if (dropped <= RESET_WORDS)
      fail($sformatf("no word of %0d dropped with the core clock at %0.2f ns", PACED_WORDS, SLOW_CORE_PERIOD));
    if (PACED_WORDS - (dropped - RESET_WORDS) > limit)
      fail($sformatf("%0d of %0d words delivered at %0.2f ns, more than one every three cycles allows (%0d)",
                     PACED_WORDS - (dropped - RESET_WORDS), PACED_WORDS, SLOW_CORE_PERIOD, limit));
    if (((count_last - count_first) & 32'hff) != (dropped & 32'hff))
      fail($sformatf("SAMPLES_DROPPED went from %0d to %0d, %0d words were dropped", count_first[7:0], count_last[7:0], dropped));
  endtask

  // the word count since the core reset is unknown after a reset under traffic; single words find the
  // next step of the index, and from there the count is exact again
  task automatic resync_stream(input string label, output int delivered);
    int reading;
    int previous;
    read_sample_index(previous);
    delivered = -1;
    for (int probe = 0; probe < 17 && delivered < 0; probe++) begin
      send_words(1);
      read_sample_index(reading);
      if (reading == previous + 1)
        delivered = step_words + 16 * (reading - step_reading);
      else if (reading != previous)
        fail($sformatf("%s: sample index moved from %0d to %0d on one word", label, previous, reading));
      previous = reading;
    end
    if (delivered < 0)
      fail($sformatf("%s: sample index did not step within 17 words", label));
    else
      check_stream(delivered, delivered, label, delivered);
  endtask

  // traffic and link activity that a reset can interrupt anywhere
  task automatic start_traffic();
    sample_noise = 1'b1;
    request_gaps = 1'b1;
    out_ready_random = 1'b1;
    for (int index = 0; index < 12; index++) begin
      mac_write(TARGET_TOP, 8'h0f, $urandom);
      mac_read(4'(index % 4), 8'h09, 8'ha0 + index);
    end
  endtask

  task automatic stop_traffic();
    sample_noise = 1'b0;
    request_queue.delete();
    drain_stream();
    wait_requests_done(2000);
  endtask

  task automatic run_reset_mix();
    int delivered;
    int first_step_words;
    int first_step_reading;
    logic [63:0] captured;
    bit done;
    logic [19:0] status;
    realtime start;
    watchdog_ns = $realtime + 400000.0;
    calibrate_stream(delivered);

    // each reset alone under traffic
    for (int which = RESET_CORE; which <= RESET_TAP; which++) begin
      start_traffic();
      repeat (random_range(300, 900)) @(posedge core_clk);
      #($urandom_range(0, 999) / 1000.0);
      assert_reset_alone(which);
      repeat (random_range(100, 400)) @(posedge core_clk);
      stop_traffic();
      resync_stream($sformatf("%s reset under traffic", which == RESET_CORE ? "core" : which == RESET_SAMPLE ? "sample" : "TAP"),
                    delivered);
    end

    // the TAP reset ends a running BIST and the ports reopen after the release delay
    tap_reset_by_tms();
    bist_enable(1'b1);
    repeat (random_range(200, 2000)) @(posedge core_clk);
    assert_tap_reset(tap_reset_min_ns);
    bist_check_release();
    tap_cycle(1'b0, 1'b0, captured[0]);
    tap_data(32, 64'd0, captured);
    if (captured[31:0] !== 32'h1cca_0001)
      fail($sformatf("IDCODE %08h after trst_n during BIST", captured[31:0]));
    resync_stream("TAP reset during BIST", delivered);

    // all three from a random state: traffic, TAP shifts and BIST, overlapping in random order
    for (int trial = 0; trial < 3; trial++) begin
      start_traffic();
      tap_reset_by_tms();
      if (trial != 0)
        bist_enable(1'b1);
      repeat (random_range(200, 3000)) @(posedge core_clk);
      start = $realtime;
      fork
        begin
          for (int step = 0; step < 6; step++)
            tap_cycle(1'(random_range(0, 1)), 1'(random_range(0, 1)), captured[step]);
        end
        begin
          #(random_range(0, 30000) / 1000.0);
          assert_core_reset(core_reset_min_ns + random_range(0, 40000) / 1000.0);
        end
        begin
          #(random_range(0, 30000) / 1000.0);
          assert_sample_reset(sample_reset_min_ns + random_range(0, 40000) / 1000.0);
        end
        begin
          #(random_range(0, 30000) / 1000.0);
          trst_n = 1'b0;
          #(tap_reset_min_ns + random_range(0, 40000) / 1000.0);
          trst_n = 1'b1;
        end
      join
      tms = 1'b1;
      tap_reset_by_tms();
      bist_check_release();
      stop_traffic();
      tap_data(32, 64'd0, captured);
      if (captured[31:0] !== 32'h1cca_0001)
        fail($sformatf("IDCODE %08h after the resets", captured[31:0]));
      bist_read_status(status);
      if (status !== 20'd0)
        fail($sformatf("BIST status %05h after the resets, expected clear", status));

      // after one more core reset with the stream idle, the index must step exactly as after power-up
      read_across_reset(RESET_CORE);
      repeat (DRAIN_CYCLES) @(posedge core_clk);
      first_step_words = step_words;
      first_step_reading = step_reading;
      calibrate_stream(delivered);
      if (step_words != first_step_words || step_reading != first_step_reading)
        fail($sformatf("after the resets the index steps at %0d words (reads %0d), after power-up at %0d (%0d)",
                       step_words, step_reading, first_step_words, first_step_reading));
    end
  endtask

  // ---------------------------------------------------------------- decode cases

  // expectation records of a case: L-SIG reports in order, events per subchannel in order
  typedef struct {
    int mask;
    int status;
    int rate;
    int length;
    int duration;
    int remaining_low;
    int remaining_high;
    int timestamp;
    int pilot_shift;
  } lsig_t;

  lsig_t expected_lsig[$];
  string case_folder;
  logic [63:0] expected_events[16][$];
  int case_nco_step[4];
  int case_samples;
  int case_events;
  string case_name;

  task automatic load_case(input string name);
    int file;
    string line;
    string word;
    int fields;
    int g;
    int kind;
    int timestamp;
    int metric;
    lsig_t entry;
    case_name = name;
    load_samples({case_folder, name, ".samples"});
    expected_lsig.delete();
    for (int index = 0; index < 16; index++)
      expected_events[index].delete();
    for (int p = 0; p < 4; p++)
      case_nco_step[p] = 0;
    case_samples = -1;
    case_events = 0;
    file = $fopen({case_folder, name, ".expect"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s%s.expect", case_folder, name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%s", word);
      if (fields < 1 || word[0] == "#")
        continue;
      if (word == "samples") begin
        fields = $sscanf(line, "samples %d", case_samples);
      end else if (word == "nco_step") begin
        fields = $sscanf(line, "nco_step %d %d", g, timestamp);
        if (fields == 2 && g >= 0 && g < 4)
          case_nco_step[g] = timestamp;
      end else if (word == "lsig") begin
        fields = $sscanf(line, "lsig %d %d %d %d %d %d %d %d", entry.mask, entry.status, entry.rate, entry.length,
                         entry.duration, entry.remaining_low, entry.remaining_high, entry.timestamp);
        if (fields != 8)
          fail($sformatf("%s.expect: bad record: %s", name, line));
        entry.pilot_shift = -1;
        expected_lsig.push_back(entry);
      end else if (word == "pilot_shift") begin
        fields = $sscanf(line, "pilot_shift %d", g);
        if (fields != 1 || expected_lsig.size() == 0 || g < 2 || g > 16)
          fail($sformatf("%s.expect: bad record: %s", name, line));
        else
          expected_lsig[$].pilot_shift = g;
      end else if (word == "event") begin
        fields = $sscanf(line, "event %d %d %d %d", g, kind, timestamp, metric);
        if (fields != 4 || g < 0 || g > 15)
          fail($sformatf("%s.expect: bad record: %s", name, line));
        else
          expected_events[g].push_back({PKT_EVENT, 4'(g), 4'(kind), 16'(timestamp), 12'd0, 24'(metric)});
        case_events++;
      end
    end
    $fclose(file);
    if (case_samples != sample_count)
      fail($sformatf("%s: %0d samples loaded, the expectation says %0d", name, sample_count, case_samples));
  endtask

  // the functional reset is over and every register is at its reset value; then the NCO steps,
  // then the first sample of the file is the first in_valid after the reset
  task automatic play_case(input string name);
    event_packets.delete();
    lsig_packets.delete();
    case_generation++;
    case_sent = 1'b0;
    if (!drops_allowed) begin
      timelines_running++;
      fork
        time_reports(case_generation);
      join_none
    end
    for (int p = 0; p < 4; p++)
      mac_write(p, 8'h01, case_nco_step[p]);
    if (report_control != 32'h3 || report_mask != 32'h3e) begin
      mac_write(TARGET_TOP, 8'h01, report_control);
      mac_write(TARGET_TOP, 8'h02, report_mask);
    end
    wait_requests_done(2000);
    repeat (20) @(posedge core_clk);
    design_idle = 1'b0;
    @(negedge sample_clk);
    sample_position = 0;
    case_start_samples = samples_sent;
    sample_playing = 1'b1;
    while (sample_position < sample_count)
      @(posedge sample_clk);
    sample_playing = 1'b0;
    case_sent = 1'b1;
    repeat (3000) @(posedge core_clk);
    wait_requests_done(2000);
    wait (timelines_running == 0);
  endtask

  int case_start_samples;
  logic [31:0] report_control;
  logic [31:0] report_mask;

  // expected busy per subchannel and round from the model's events and reports: 0 idle, 1 busy,
  // 2 where the time of a change is not fixed by the ports (event pipeline, decode time, timer ticks)
  localparam int BUSY_ROUNDS = 4096;
  localparam int EVENT_MARGIN = 3;
  localparam int TIMER_MARGIN = 25;
  logic [1:0] busy_expected [16][BUSY_ROUNDS];
  bit busy_checking;

  task automatic build_busy_expectation();
    int start [16][$];
    int stop [16][$];
    int hold_start;
    int energy_start;
    int last_ltf [16];
    int rounds;
    int kind;
    int stamp;
    int load;
    int finish;
    logic [63:0] word;
    bit hold_on;
    bit certain [16][BUSY_ROUNDS];
    rounds = sample_count / 16;
    for (int g = 0; g < 16; g++) begin
      last_ltf[g] = -1000;
      for (int r = 0; r < BUSY_ROUNDS; r++) begin
        busy_expected[g][r] = 2'd0;
        certain[g][r] = 1'b1;
      end
    end

    // detect hold and energy intervals, each change uncertain by the event pipeline
    for (int g = 0; g < 16; g++) begin
      hold_on = 1'b0;
      hold_start = 0;
      energy_start = -1;
      foreach (expected_events[g][index]) begin
        word = expected_events[g][index];
        kind = word[55:52];
        stamp = word[51:36];
        if (kind == 2)
          stamp = stamp + 135;
        if (kind == 1 && !hold_on) begin
          hold_on = 1'b1;
          hold_start = stamp;
        end else if (kind == 5 && hold_on) begin
          hold_on = 1'b0;
          mark_busy(g, hold_start, stamp, EVENT_MARGIN, EVENT_MARGIN);
        end else if (kind == 3) begin
          energy_start = stamp;
        end else if (kind == 4 && energy_start >= 0) begin
          mark_busy(g, energy_start, stamp, EVENT_MARGIN, EVENT_MARGIN);
          energy_start = -1;
        end
      end
      if (hold_on)
        mark_busy(g, hold_start, BUSY_ROUNDS - 1, EVENT_MARGIN, 0);
      if (energy_start >= 0)
        mark_busy(g, energy_start, BUSY_ROUNDS - 1, EVENT_MARGIN, 0);
    end

    // a valid decode hands the hold to a timer that ends with the PPDU; the hand-over time is free
    foreach (expected_lsig[index]) begin
      if (expected_lsig[index].status == 0) begin
        load = expected_lsig[index].timestamp + 216;
        finish = expected_lsig[index].timestamp - 192 + 20 * expected_lsig[index].duration;
        for (int g = 0; g < 16; g++) begin
          if (expected_lsig[index].mask[g] || ltf_near(g, expected_lsig[index].timestamp)) begin
            mark_busy(g, load, finish, 40, TIMER_MARGIN);
            release_hold(g, load);
          end
        end
      end
    end
  endtask

  function automatic bit ltf_near(input int g, input int stamp);
    foreach (expected_events[g][index])
      if (expected_events[g][index][55:52] == 4'd2)
        if (((expected_events[g][index][51:36] - stamp + 2) & 16'hffff) <= 4)
          return 1'b1;
    return 1'b0;
  endfunction

  // busy from first to last, with the edges uncertain by the margins
  task automatic mark_busy(input int g, input int first, input int last, input int margin_start, input int margin_end);
    for (int r = first - margin_start; r <= last + margin_end; r++) begin
      if (r < 0 || r >= BUSY_ROUNDS)
        continue;
      if (r >= first + margin_start && r <= last - margin_end)
        busy_expected[g][r] = 2'd1;
      else if (busy_expected[g][r] == 2'd0)
        busy_expected[g][r] = 2'd2;
    end
  endtask

  // a hold that the decode replaces may end anywhere from the load on
  task automatic release_hold(input int g, input int load);
    for (int r = load; r < BUSY_ROUNDS; r++)
      if (busy_expected[g][r] == 2'd1 && !timer_round(g, r))
        busy_expected[g][r] = 2'd2;
  endtask

  function automatic bit timer_round(input int g, input int r);
    foreach (expected_lsig[index]) begin
      if (expected_lsig[index].status == 0
          && (expected_lsig[index].mask[g] || ltf_near(g, expected_lsig[index].timestamp))
          && r >= expected_lsig[index].timestamp + 216 + 40
          && r <= expected_lsig[index].timestamp - 192 + 20 * expected_lsig[index].duration - TIMER_MARGIN)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // mac_busy against the expectation wherever it is fixed, with the round known to within the FIFO's delay;
  // a mismatch is reported once until the subchannel agrees again
  int busy_checks;
  bit busy_mismatch [16];

  always @(posedge core_clk) begin
    int low;
    int high;
    logic [1:0] state;
    bit same;
    if (busy_checking && core_rst_n && !bist_window && !reset_window && core_cycle % 8 == 0) begin
      busy_indices(low, high);
      if (high + 1 < BUSY_ROUNDS && low > 0) begin
        for (int g = 0; g < 16; g++) begin
          state = busy_expected[g][low - 1];
          same = 1'b1;
          for (int r = low - 1; r <= high + 1; r++)
            if (busy_expected[g][r] != state)
              same = 1'b0;
          if (same && state != 2'd2) begin
            busy_checks++;
            if (mac_busy[g] !== state[0] && !busy_mismatch[g])
              fail($sformatf("%s: mac_busy[%0d] is %b at sample index %0d to %0d, the model gives %0d",
                             case_name, g, mac_busy[g], low, high, state[0]));
            busy_mismatch[g] = (mac_busy[g] !== state[0]);
          end
        end
      end
    end
  end

  // with drops allowed, what arrives must be the model's sequence with some entries missing
  bit drops_allowed;
  int events_missing;
  int lsig_missing;

  task automatic check_case();
    packet_t entry;
    logic [63:0] seen[16][$];
    lsig_t expected;
    int position;
    int next;
    $display("%s: %0d events, %0d L-SIG reports, %0d bitmap changes, %0d busy checks, %0d hold and energy checks",
             case_name, event_packets.size(), lsig_packets.size(), bitmap_packets.size(), busy_checks, state_checks);
    events_missing = 0;
    lsig_missing = 0;
    for (int g = 0; g < 16; g++)
      seen[g].delete();
    foreach (event_packets[index])
      seen[event_packets[index].data[59:56]].push_back(event_packets[index].data);
    for (int g = 0; g < 16; g++)
      for (int index = expected_events[g].size() - 1; index >= 0; index--)
        if (!report_mask[expected_events[g][index][55:52]])
          expected_events[g].delete(index);
    if (!report_control[0])
      expected_lsig.delete();
    if (!report_control[1] && bitmap_packets.size() != bitmaps_before)
      fail($sformatf("%s: %0d bitmap changes sent with their reports switched off", case_name,
                     bitmap_packets.size() - bitmaps_before));
    for (int g = 0; g < 16; g++) begin
      if (!drops_allowed && seen[g].size() != expected_events[g].size())
        fail($sformatf("%s: subchannel %0d gave %0d events, the model %0d", case_name, g, seen[g].size(),
                       expected_events[g].size()));
      next = 0;
      foreach (seen[g][index]) begin
        while (drops_allowed && next < expected_events[g].size()
               && seen[g][index][55:36] !== expected_events[g][next][55:36]) begin
          next++;
          events_missing++;
        end
        if (next >= expected_events[g].size())
          fail($sformatf("%s: subchannel %0d event %s is not in the model's sequence", case_name, g, hex64(seen[g][index])));
        else if (seen[g][index] !== expected_events[g][next])
          fail($sformatf("%s: subchannel %0d event %0d is %s, the model gives %s", case_name, g, index,
                         hex64(seen[g][index]), hex64(expected_events[g][next])));
        next++;
      end
      if (drops_allowed)
        events_missing += expected_events[g].size() - next;
    end
    if (!drops_allowed && lsig_packets.size() != expected_lsig.size())
      fail($sformatf("%s: %0d L-SIG reports, the model gives %0d", case_name, lsig_packets.size(), expected_lsig.size()));
    next = 0;
    foreach (lsig_packets[index]) begin
      entry = lsig_packets[index];
      while (drops_allowed && next < expected_lsig.size() && !lsig_matches(entry.data, expected_lsig[next])) begin
        next++;
        lsig_missing++;
      end
      if (next >= expected_lsig.size()) begin
        fail($sformatf("%s: L-SIG report %s is not in the model's sequence", case_name, hex64(entry.data)));
      end else if (!lsig_matches(entry.data, expected_lsig[next])) begin
        expected = expected_lsig[next];
        fail($sformatf("%s: L-SIG report %s, the model gives subchannels %04h status %0d RATE %0d LENGTH %0d %0d us, LTF at %0d",
                       case_name, hex64(entry.data), expected.mask, expected.status, expected.rate, expected.length,
                       expected.duration, expected.timestamp));
      end
      next++;
    end
    if (drops_allowed && next < expected_lsig.size())
      lsig_missing += expected_lsig.size() - next;
  endtask

  function automatic bit lsig_matches(input logic [63:0] data, input lsig_t expected);
    return expected.mask[data[59:56]] && data[55:52] == expected.status && data[51:48] == expected.rate
           && data[47:36] == expected.length && data[35:23] == expected.duration && data[15:0] == expected.timestamp;
  endfunction

  // detect hold (kinds 1 and 5) or energy (kinds 3 and 4) of subchannel g from the model's events,
  // over sample indices low to high, with the first count reports applied to the holds; 2 where an
  // event or a timer load lies too close to tell
  localparam int LOAD_FIRST = 176;
  localparam int LOAD_LAST = 276;

  function automatic bit covers(input int g, input int report);
    if (expected_lsig[report].status != 0)
      return 1'b0;
    if (report < lsig_packets.size() && lsig_packets[report].data[59:56] == g)
      return 1'b1;
    if (report >= lsig_packets.size() && expected_lsig[report].mask[g])
      return 1'b1;
    return ltf_near(g, expected_lsig[report].timestamp);
  endfunction

  function automatic int expected_state(input int g, input bit energy, input int low, input int high,
                                        input int count);
    int state;
    int position;
    int kind;
    int stamp;
    int load_low;
    int load_high;
    bit relevant;
    state = 0;
    position = -1000000;
    foreach (expected_events[g][index]) begin
      kind = expected_events[g][index][55:52];
      stamp = expected_events[g][index][51:36];
      relevant = energy ? (kind == 3 || kind == 4) : (kind == 1 || kind == 5);
      if (!relevant || stamp > high + EVENT_MARGIN)
        continue;
      if (stamp >= low - EVENT_MARGIN)
        return 2;
      if (!energy) begin
        for (int report = 0; report < count && report < expected_lsig.size(); report++) begin
          load_low = expected_lsig[report].timestamp + LOAD_FIRST;
          load_high = (report == count - 1) ? high : expected_lsig[report].timestamp + LOAD_LAST;
          if (covers(g, report) && stamp >= load_low && stamp <= load_high)
            return 2;
        end
      end
      if (stamp > position) begin
        position = stamp;
        state = (kind == 1 || kind == 3);
      end
    end
    if (!energy) begin
      for (int report = 0; report < count && report < expected_lsig.size(); report++) begin
        load_low = expected_lsig[report].timestamp + LOAD_FIRST;
        if (covers(g, report) && load_low > position) begin
          position = load_low;
          state = 0;
        end
      end
    end
    return state;
  endfunction

  // HOLD read between sample indices low and high, with count reports seen
  int state_checks;

  task automatic check_states(input logic [31:0] hold, input int low, input int high, input int count);
    string kinds [2];
    int state;
    kinds = '{"detect hold", "energy"};
    for (int g = 0; g < 16; g++) begin
      for (int energy = 0; energy < 2; energy++) begin
        state = expected_state(g, energy[0], low, high, count);
        state_checks += (state != 2);
        if (state != 2 && hold[16 * energy + g] !== state[0])
          fail($sformatf("%s: HOLD shows %s %b on subchannel %0d at sample index %0d to %0d, the model gives %0d",
                         case_name, kinds[energy], hold[16 * energy + g], g, low, high, state));
      end
    end
  endtask

  // a subchannel other than the decoded one that takes the report's duration: LTF timing within
  // two samples and in detect hold when the result is applied
  function automatic bit shares_result(input int g, input int report);
    int stamp;
    stamp = expected_lsig[report].timestamp;
    if (expected_lsig[report].status != 0 || !ltf_near(g, stamp))
      return 1'b0;
    return expected_state(g, 1'b0, stamp + LOAD_FIRST, stamp + LOAD_LAST, report) == 1;
  endfunction

  // after every valid report: the timers it loaded, the holds it cleared, when the report came and
  // the rate at which the timer runs down
  localparam int RATE_ROUNDS = 100;
  int case_generation;
  bit following;

  // TIMER_VALUE of a subchannel, then BUSY with the sample index after it
  task automatic read_timer(input int subchannel, output logic [31:0] timer, output logic [31:0] busy);
    mac_write(TARGET_TOP, 8'h0d, subchannel);
    mac_read_value(TARGET_TOP, 8'h0e, timer);
    mac_read_value(TARGET_TOP, 8'h04, busy);
  endtask

  task automatic follow_reports();
    int handled;
    int generation;
    int subchannel;
    int index_first;
    int index_last;
    int ticks;
    int rounds;
    int decrement;
    logic [31:0] timer;
    logic [31:0] later;
    logic [31:0] busy;
    logic [31:0] hold;
    logic [31:0] value;
    lsig_t expected;
    handled = 0;
    generation = case_generation;
    forever begin
      @(posedge core_clk);
      if (generation != case_generation) begin
        generation = case_generation;
        handled = 0;
      end
      if (lsig_packets.size() > handled) begin
        if (handled < expected_lsig.size() && lsig_packets[handled].data[55:52] == 4'd0 && !drops_allowed) begin
          expected = expected_lsig[handled];
          subchannel = lsig_packets[handled].data[59:56];
          link_acquire();
          read_timer(subchannel, timer, busy);
          index_first = busy[31:16];
          if (timer[12:0] + 1 < expected.remaining_low || timer[12:0] > expected.remaining_high)
            fail($sformatf("%s: timer of subchannel %0d reads %0d us after its report, the model gives %0d to %0d",
                           case_name, subchannel, timer[12:0], expected.remaining_low, expected.remaining_high));
          if (!busy[subchannel])
            fail($sformatf("%s: subchannel %0d not busy after its report", case_name, subchannel));
          if (((busy[31:16] - expected.timestamp) & 16'hffff) > 16'd250)
            fail($sformatf("%s: report for the LTF at %0d read at sample index %0d, later than the decode timeline",
                           case_name, expected.timestamp, busy[31:16]));

          mac_read_value(TARGET_TOP, 8'h05, hold);
          mac_read_value(TARGET_TOP, 8'h04, value);
          index_last = value[31:16];
          if (lsig_packets.size() == handled + 1)
            check_states(hold, index_first, index_last, handled + 1);

          // the subchannels of a wide PPDU hold the same time
          for (int g = 0; g < 16; g++) begin
            if (g != subchannel && shares_result(g, handled)) begin
              read_timer(g, value, busy);
              ticks = ((busy[31:16] - index_first) & 16'hffff) / 20 + 1;
              if (value[12:0] + ticks + 1 < expected.remaining_low || value[12:0] > expected.remaining_high)
                fail($sformatf("%s: timer of subchannel %0d reads %0d us, sharing the report of subchannel %0d (%0d to %0d)",
                               case_name, g, value[12:0], subchannel, expected.remaining_low, expected.remaining_high));
            end
          end

          // one count a microsecond, twenty sample indices
          if (expected.remaining_low >= 12 && lsig_packets.size() == handled + 1) begin
            rounds = round_send_time.size() + RATE_ROUNDS;
            while (sample_playing && round_send_time.size() < rounds)
              @(posedge core_clk);
            read_timer(subchannel, later, busy);
            rounds = (busy[31:16] - index_first) & 16'hffff;
            decrement = timer[12:0] - later[12:0];
            if (decrement < rounds / 20 - 1 || decrement > (rounds + 19) / 20 + 1)
              fail($sformatf("%s: timer of subchannel %0d went from %0d to %0d us in %0d sample indices",
                             case_name, subchannel, timer[12:0], later[12:0], rounds));
          end
          link_release();
        end
        handled++;
      end
    end
  endtask

  // decode timeline
  // The report is timed from the capture of channel sample 16 (T + 216), whose beat takes the last
  // L-SIG sample out of the delay line: one sample period and 4 to 5 core cycles to in_valid (up to
  // 2 more of pacing), 20 + 12k to the partition's beat, 2 to the decoder, 1,434 to result_valid at
  // a pilot shift of 4 (one more or less for each place), and 3 through the L-SIG buffer, the report
  // FIFO and the output register. Every cycle in which mac_out shows another packet may delay it by
  // one, so mac_out_ready is held high while a report is due.
  localparam int LSIG_EXIT_ROUND = 216;
  localparam int FIFO_CYCLES_FIRST = 4;
  localparam int FIFO_CYCLES_LAST = 7;
  localparam int FRONT_END_CYCLES = 20;
  localparam int SLOT_CYCLES = 12;
  localparam int DECODER_INPUT_CYCLES = 2;
  localparam int LSIG_RESULT_CYCLES = 1434;
  localparam int NOMINAL_PILOT_SHIFT = 4;
  localparam int REPORT_PATH_CYCLES = 3;
  localparam int TIMELINE_LEAD = 40;

  int timelines_running;
  int timeline_checks;
  bit case_sent;

  // one report at a time, because the reports of a case are hundreds of rounds apart
  task automatic time_reports(input int generation);
    for (int report = 0; report < expected_lsig.size() && generation == case_generation; report++)
      if (expected_lsig[report].pilot_shift >= 0)
        time_report(report, generation);
    timelines_running--;
  endtask

  task automatic time_report(input int report, input int generation);
    lsig_t expected;
    realtime capture;
    longint first_edge;
    longint last_edge;
    longint path;
    longint record_start;
    longint low;
    longint high;
    longint presented;
    int k_first;
    int k;
    int blocked;
    bit shown[$];
    expected = expected_lsig[report];
    k_first = 3;
    for (int g = 15; g >= 0; g--)
      if (expected.mask[g] && g % 4 < k_first)
        k_first = g % 4;
    path = FRONT_END_CYCLES + DECODER_INPUT_CYCLES + LSIG_RESULT_CYCLES
           + expected.pilot_shift - NOMINAL_PILOT_SHIFT + REPORT_PATH_CYCLES;

    // the cycles in which in_valid can carry the round's first sample
    wait (round_send_time.size() > expected.timestamp + LSIG_EXIT_ROUND || generation != case_generation
          || case_sent);
    if (round_send_time.size() <= expected.timestamp + LSIG_EXIT_ROUND) begin
      fail($sformatf("%s: report %0d, the case ends before round %0d", case_name, report,
                     expected.timestamp + LSIG_EXIT_ROUND));
      return;
    end
    capture = round_send_time[expected.timestamp + LSIG_EXIT_ROUND] + $floor(sample_period * 500.0) / 1000.0;
    if (capture + sample_period + FIFO_CYCLES_FIRST * core_period - 0.001 > $realtime)
      #(capture + sample_period + FIFO_CYCLES_FIRST * core_period - 0.001 - $realtime);
    @(posedge core_clk);
    first_edge = core_cycle - longint'($floor(($realtime - capture - sample_period - FIFO_CYCLES_FIRST * core_period
                                               + 0.001) / core_period));
    last_edge = first_edge + longint'($floor((capture + sample_period + FIFO_CYCLES_LAST * core_period + 0.001
                                              - $realtime) / core_period));

    // mac_out from a little before the earliest report until the report is taken
    while (core_cycle < first_edge + path + SLOT_CYCLES * k_first - TIMELINE_LEAD)
      @(posedge core_clk);
    reports_timed++;
    record_start = core_cycle;
    while (lsig_packets.size() <= report && generation == case_generation
           && core_cycle < last_edge + path + 3 * SLOT_CYCLES + 4000) begin
      @(posedge core_clk);
      shown.push_back(mac_out_valid);
    end
    reports_timed--;
    if (lsig_packets.size() <= report)
      return;

    presented = lsig_packets[report].present_cycle;
    k = lsig_packets[report].data[57:56];
    low = first_edge + path + SLOT_CYCLES * k;
    high = last_edge + path + SLOT_CYCLES * k;
    blocked = 0;
    for (longint cycle = low; cycle < presented; cycle++)
      if (cycle >= record_start && cycle - record_start < shown.size() && shown[cycle - record_start])
        blocked++;
    timeline_checks++;
    $display("%s: L-SIG report %0d on subchannel %0d presented %0d cycles after the earliest cycle, %0d allowed",
             case_name, report, lsig_packets[report].data[59:56], presented - low, high - low + blocked);
    if (presented < low || presented > high + blocked)
      fail($sformatf("%s: L-SIG report %0d presented on mac_out %0d cycles after the earliest cycle of the decode timeline, allowed 0 to %0d",
                     case_name, report, presented - low, high - low + blocked));
  endtask

  // a detection that no decode replaces: exactly one STF_DETECT and its DETECT_END, no energy state
  function automatic bit held_alone(input int g, output int detect, output int finish);
    int kind;
    int detects;
    int ends;
    detect = -1;
    finish = -1;
    detects = 0;
    ends = 0;
    foreach (expected_events[g][index]) begin
      kind = expected_events[g][index][55:52];
      if (kind == 3 || kind == 4)
        return 1'b0;
      if (kind == 1) begin
        detects++;
        detect = expected_events[g][index][51:36];
      end
      if (kind == 5) begin
        ends++;
        finish = expected_events[g][index][51:36];
      end
    end
    if (detects != 1 || ends != 1 || finish < detect)
      return 1'b0;
    foreach (expected_lsig[index])
      if (expected_lsig[index].status == 0 && (expected_lsig[index].mask[g] || ltf_near(g, expected_lsig[index].timestamp)))
        return 1'b0;
    return 1'b1;
  endfunction

  // halfway through such a hold: busy, held with the cap running down from 5,484 us, no timer
  int probes_running;

  task automatic probe_held(input int g, input int detect, input int finish);
    logic [31:0] busy;
    logic [31:0] timer;
    logic [31:0] hold;
    int index_first;
    int index_last;
    int cap_low;
    int cap_high;
    wait (sample_playing && sample_position >= 16 * ((detect + finish) / 2));
    link_acquire();
    mac_read_value(TARGET_TOP, 8'h04, busy);
    index_first = busy[31:16];
    if (!busy[g])
      fail($sformatf("%s: subchannel %0d not busy at sample index %0d, held from %0d to %0d", case_name, g,
                     index_first, detect, finish));
    mac_write(TARGET_TOP, 8'h0d, g);
    mac_read_value(TARGET_TOP, 8'h0e, timer);
    mac_read_value(TARGET_TOP, 8'h05, hold);
    mac_read_value(TARGET_TOP, 8'h04, busy);
    index_last = busy[31:16];
    if (lsig_packets.size() <= expected_lsig.size())
      check_states(hold, index_first, index_last, lsig_packets.size());
    link_release();
    cap_low = 5484 - ((index_last - detect) + 19) / 20 - 1;
    cap_high = 5484 - (index_first - detect) / 20 + 1;
    if (timer[12:0] != 13'd0 || timer[28:16] < cap_low || timer[28:16] > cap_high)
      fail($sformatf("%s: TIMER_VALUE of held subchannel %0d reads timer %0d, cap %0d; expected 0 and %0d to %0d",
                     case_name, g, timer[12:0], timer[28:16], cap_low, cap_high));
    probes_running--;
  endtask

  // mac_busy of such a hold rises and falls at the sample index of the event's decision sample or the next
  task automatic check_held_edges(input int g, input int detect, input int finish);
    int rise;
    int fall;
    logic [63:0] packet;
    rise = -1;
    fall = -1;
    for (int index = bitmaps_before; index < bitmap_packets.size(); index++) begin
      packet = bitmap_packets[index].data;
      if (rise < 0 && packet[g])
        rise = packet[31:16];
      else if (rise >= 0 && fall < 0 && !packet[g])
        fall = packet[31:16];
    end
    if (rise < detect || rise > detect + 1)
      fail($sformatf("%s: bitmap change sets subchannel %0d at sample index %0d, its STF_DETECT is at %0d",
                     case_name, g, rise, detect));
    if (fall < finish || fall > finish + 1)
      fail($sformatf("%s: bitmap change clears subchannel %0d at sample index %0d, its DETECT_END is at %0d",
                     case_name, g, fall, finish));
  endtask

  // the case's expectation, and mac_busy judged against it from now on
  task automatic expect_case(input string name);
    index_tracking = 1'b1;
    load_case(name);
    build_busy_expectation();
    busy_checking = 1'b1;
    busy_checks = 0;
    for (int g = 0; g < 16; g++)
      busy_mismatch[g] = 1'b0;
  endtask

  // the case from its first sample, then its events, reports and bitmap changes against the model
  task automatic play_and_check(input string name);
    play_case(name);
    busy_checking = 1'b0;
    wait (probes_running == 0);
    check_case();
    if (busy_queue.size() != 0)
      fail($sformatf("%s: %0d changes of mac_busy never reported", name, busy_queue.size()));
  endtask

  // a clean core reset, then the case from its first sample
  int bitmaps_before;
  logic [31:0] samples_dropped_before;

  task automatic run_case(input string name);
    logic [31:0] value;
    int valid_count;
    int detect;
    int finish;
    @(negedge core_clk);
    #($urandom_range(0, 900) / 1000.0);
    assert_core_reset(core_reset_min_ns * 2.0);
    repeat (40) @(posedge core_clk);
    round_send_time.delete();
    bitmaps_skipped = 0;
    loss_packets.delete();
    mac_read_value(TARGET_TOP, 8'h0a, samples_dropped_before);
    state_checks = 0;
    expect_case(name);
    bitmaps_before = bitmap_packets.size();
    for (int g = 0; g < 16; g++) begin
      if (!drops_allowed && held_alone(g, detect, finish)) begin
        probes_running++;
        fork
          automatic int held = g;
          automatic int held_detect = detect;
          automatic int held_finish = finish;
          probe_held(held, held_detect, held_finish);
        join_none
      end
    end
    play_and_check(name);
    if (!drops_allowed && report_control[1] && bitmaps_skipped == 0)
      for (int g = 0; g < 16; g++)
        if (held_alone(g, detect, finish))
          check_held_edges(g, detect, finish);

    // decode counters and the last result, nothing lost on the way in
    link_acquire();
    if (!drops_allowed && report_control[0]) begin
      valid_count = 0;
      foreach (expected_lsig[index])
        if (expected_lsig[index].status == 0)
          valid_count++;
      mac_read_value(TARGET_TOP, 8'h0b, value);
      if (value[15:0] != valid_count || value[31:16] != expected_lsig.size() - valid_count)
        fail($sformatf("%s: DECODES reads %08h, the model gives %0d valid and %0d others", name, value,
                       valid_count, expected_lsig.size() - valid_count));
      if (lsig_packets.size() != 0) begin
        mac_read_value(TARGET_TOP, 8'h0c, value);
        if (value[23:0] != {lsig_packets[$].data[47:36], lsig_packets[$].data[51:48], lsig_packets[$].data[55:52],
                            lsig_packets[$].data[59:56]})
          fail($sformatf("%s: LAST_LSIG reads %08h, the last report was %s", name, value, hex64(lsig_packets[$].data)));
      end
    end
    mac_read_value(TARGET_TOP, 8'h09, value);
    if (value != 0)
      fail($sformatf("%s: COLLECTOR_DROPPED reads %0d", name, value));
    mac_read_value(TARGET_TOP, 8'h0a, value);
    if (value != samples_dropped_before)
      fail($sformatf("%s: SAMPLES_DROPPED moved from %0d to %0d with no sample sent in reset", name,
                     samples_dropped_before, value));
    link_release();
    if (bitmaps_skipped != 0 && loss_packets.size() == 0)
      fail($sformatf("%s: %0d bitmap changes skipped with no loss report", name, bitmaps_skipped));
    index_tracking = 1'b0;
  endtask

  // R3: mac_out stalled for about 47 us under the workload, with a read issued during the stall
  int stall_end_sequence;

  task automatic stall_actions();
    wait (sample_playing && sample_position >= 460 * 16);
    out_stall = 1'b1;
    repeat (3000) @(posedge core_clk);
    mac_write(TARGET_TOP, 8'h0f, 32'h3c3c_a5a5);
    mac_read(TARGET_TOP, 8'h0f, 8'h77);
    wait (expected_responses.size() != 0);
    mac_read(TARGET_TOP, 8'h00, 8'h78);
    wait (sample_position >= 1400 * 16);
    stall_end_sequence = packets_out;
    out_stall = 1'b0;
  endtask

  task automatic run_stall();
    int events_lost;
    int lsig_lost;
    bit bitmap_held;
    int response_sequence;
    logic [31:0] value;
    watchdog_ns = $realtime + 400000.0;
    drops_allowed = 1'b1;
    out_ready_random = 1'b0;
    stall_end_sequence = -1;
    fork
      stall_actions();
    join_none
    run_case("workload");
    if (stall_end_sequence < 0)
      fail("the stall never ended");
    response_sequence = -1;
    foreach (response_packets[index])
      if (response_packets[index].data[55:48] == 8'h77)
        response_sequence = response_packets[index].order;
    if (response_sequence < 0)
      fail("no response to the read issued during the stall");
    else if (response_sequence > stall_end_sequence + 2)
      fail($sformatf("the response came %0d packets after the stall, behind reports that were waiting",
                     response_sequence - stall_end_sequence));
    if (events_missing == 0)
      fail("the stall dropped no event, so it tested nothing");
    events_lost = 0;
    lsig_lost = 0;
    bitmap_held = 1'b0;
    foreach (loss_packets[index]) begin
      events_lost += loss_packets[index].data[47:32];
      lsig_lost += loss_packets[index].data[31:16];
      bitmap_held |= loss_packets[index].data[0];
      if (loss_packets[index].order <= stall_end_sequence)
        fail("loss report sent while mac_out was stalled");
    end
    if (loss_packets.size() != 1)
      fail($sformatf("%0d loss reports after one stall, expected one", loss_packets.size()));
    if (events_lost != events_missing || lsig_lost != lsig_missing || bitmap_held != (bitmaps_skipped != 0))
      fail($sformatf("loss reports give %0d events, %0d L-SIG reports, bitmap held %0d; missing were %0d, %0d, %0d",
                     events_lost, lsig_lost, bitmap_held, events_missing, lsig_missing, bitmaps_skipped));
    mac_read_value(TARGET_TOP, 8'h06, value);
    if (value != events_missing)
      fail($sformatf("EVENTS_DROPPED reads %0d, %0d events were missing", value, events_missing));
    mac_read_value(TARGET_TOP, 8'h07, value);
    if (value != lsig_missing)
      fail($sformatf("LSIG_DROPPED reads %0d, %0d reports were missing", value, lsig_missing));
    mac_read_value(TARGET_TOP, 8'h08, value);
    if ((value != 0) != (bitmaps_skipped != 0))
      fail($sformatf("BITMAP_HELD reads %0d, %0d bitmap changes were skipped", value, bitmaps_skipped));
    mac_read_value(TARGET_TOP, 8'h09, value);
    if (value != 0)
      fail($sformatf("COLLECTOR_DROPPED reads %0d", value));
    $display("stall: %0d events and %0d L-SIG reports dropped, %0d bitmap changes held back", events_missing,
             lsig_missing, bitmaps_skipped);
    drops_allowed = 1'b0;
  endtask

  // R8: BIST started under traffic, then a decode case from the release on
  task automatic run_bist_traffic();
    bit done;
    logic [19:0] status;
    watchdog_ns = $realtime + 600000.0;
    out_ready_random = 1'b1;
    start_following();
    load_case("workload");
    for (int p = 0; p < 4; p++)
      mac_write(p, 8'h01, case_nco_step[p]);
    wait_requests_done(2000);
    design_idle = 1'b0;
    sample_position = 0;
    sample_playing = 1'b1;
    repeat (random_range(14000, 20000)) @(posedge core_clk);

    // requests keep arriving; none may be taken while the select or its release holds
    for (int index = 0; index < 8; index++)
      mac_read(4'(index % 4), 8'h00, 8'h90 + index);
    tap_reset_by_tms();
    bist_enable(1'b1);
    expected_responses.delete();
    value_read_pending = 1'b0;
    reset_register_model();
    bist_wait_done(400, done);
    if (!done)
      fail("BIST under traffic never finished");
    bist_read_status(status);
    if (status !== 20'd1)
      fail($sformatf("BIST status %05h under traffic, expected a pass", status));
    request_queue.delete();
    sample_playing = 1'b0;
    bist_enable(1'b0);
    bist_check_release();
    wait_requests_done(2000);
    repeat (100) @(posedge core_clk);

    // the next case must go as from a reset
    round_send_time.delete();
    bitmaps_skipped = 0;
    loss_packets.delete();
    expect_case("decode_rates_a");
    play_and_check("decode_rates_a");
    index_tracking = 1'b0;
  endtask

  // R9: a core reset in each tck cycle around done, with a faulty macro, never reads as a pass
  task automatic status_reads(input realtime stop_time, input realtime reset_fall, input realtime reset_rise,
                              input logic [MACROS-1:0] expected);
    logic [19:0] status;
    logic [63:0] captured;
    tap_instruction(IR_BIST_STATUS);
    while ($realtime < stop_time) begin
      tap_data(20, 64'd0, captured);
      status = captured[19:0];
      if (status[0] && status[19:1] !== expected)
        fail($sformatf("BIST status %05h read at %0.1f ns: done with fail bits %05h, expected %05h",
                       status, capture_dr_time, status[19:1], expected));
      // the status clears synchronously on tck, so a capture on the first edge after the reset may still show done
      if (status[0] && capture_dr_time > reset_fall + tck_period && capture_dr_time < reset_rise + 2000.0)
        fail($sformatf("BIST status reads done at %0.1f ns, after the core reset at %0.1f ns and before a new run",
                       capture_dr_time, reset_fall));
    end
  endtask

  bit reset_applied;

  task automatic run_bist_reset();
    logic [MACROS-1:0] expected;
    logic [63:0] captured;
    realtime enable_time;
    realtime done_delay;
    realtime reset_time;
    bit done;
    watchdog_ns = $realtime + 800000.0;
    expected_fault(expected);
    if (expected == '0)
      fail("bist_reset needs +mem_fault");
    tap_reset_by_tms();

    // the time from the enable to the first capture that reads done
    bist_enable(1'b1);
    enable_time = $realtime;
    tap_instruction(IR_BIST_STATUS);
    done = 1'b0;
    while (!done && $realtime - enable_time < 20000.0) begin
      tap_data(20, 64'd0, captured);
      done = captured[0];
    end
    if (!done)
      fail("BIST never finished");
    if (captured[19:1] !== expected)
      fail($sformatf("BIST fail bits %05h, expected %05h", captured[19:1], expected));
    done_delay = capture_dr_time - enable_time;
    bist_enable(1'b0);
    bist_check_release();

    for (int offset = -6; offset <= 8; offset++) begin
      bist_enable(1'b1);
      enable_time = $realtime;
      reset_time = enable_time + done_delay + offset * tck_period + $urandom_range(0, 19000) / 1000.0;
      reset_applied = 1'b0;
      fork
        begin
          #(reset_time - $realtime);
          assert_core_reset(core_reset_min_ns);
          reset_applied = 1'b1;
        end
      join_none
      status_reads(reset_time + 6000.0, reset_time, reset_time + core_reset_min_ns, expected);
      while (!reset_applied)
        @(posedge core_clk);
      bist_enable(1'b0);
      bist_check_release();
    end
  endtask

  task automatic start_following();
    if (!following) begin
      following = 1'b1;
      fork
        follow_reports();
      join_none
    end
  endtask

  task automatic run_cases(input string names[$]);
    watchdog_ns = $realtime + 200000.0 * names.size();
    out_ready_random = 1'b1;
    start_following();
    foreach (names[index])
      run_case(names[index]);
  endtask

  // registers that the configuration runs write and read back
  task automatic define_registers();
    add_register(TARGET_TOP, 8'h00, ACCESS_RO, 32'h5343_4341, 32'd0);
    add_register(TARGET_TOP, 8'h01, ACCESS_RW, 32'h0000_0003, 32'h0000_0003);
    add_register(TARGET_TOP, 8'h02, ACCESS_RW, 32'h0000_003e, 32'h0000_003e);
    add_register(TARGET_TOP, 8'h03, ACCESS_LIVE, 32'h0000_1000, 32'd0);
    add_register(TARGET_TOP, 8'h04, ACCESS_LIVE, 32'h0000_0000, 32'd0);
    add_register(TARGET_TOP, 8'h05, ACCESS_LIVE, 32'h0000_0000, 32'd0);
    for (int address = 8'h06; address <= 8'h09; address++)
      add_register(TARGET_TOP, address, ACCESS_RC, 32'd0, 32'd0);
    add_register(TARGET_TOP, 8'h0a, ACCESS_LIVE, 32'd0, 32'd0);
    add_register(TARGET_TOP, 8'h0b, ACCESS_RC, 32'd0, 32'd0);
    add_register(TARGET_TOP, 8'h0c, ACCESS_LIVE, 32'd0, 32'd0);
    add_register(TARGET_TOP, 8'h0d, ACCESS_RW, 32'd0, 32'h0000_000f);
    add_register(TARGET_TOP, 8'h0e, ACCESS_LIVE, 32'd0, 32'd0);
    add_register(TARGET_TOP, 8'h0f, ACCESS_RW, 32'd0, 32'hffff_ffff);
    for (int partition = 0; partition < 4; partition++)
      add_partition_registers(partition);
  endtask

  task automatic read_every_register(inout logic [7:0] tag);
    foreach (registers[index]) begin
      mac_read(registers[index].target, registers[index].address, tag);
      tag++;
    end
  endtask

  task automatic run_config();
    logic [31:0] value;
    logic [7:0] tag;
    watchdog_ns = $realtime + 100000.0;
    tag = 8'h10;
    request_gaps = 1'b1;
    out_ready_random = 1'b1;

    // reset values, then each register written and read back twice
    read_every_register(tag);
    wait_requests_done(4000);
    for (int pass = 0; pass < 2; pass++) begin
      foreach (registers[index]) begin
        value = $urandom;
        mac_write(registers[index].target, registers[index].address, value);
        mac_read(registers[index].target, registers[index].address, tag);
        tag++;
      end
    end
    wait_requests_done(8000);

    // writes posted back to back, then read in the other order
    request_gaps = 1'b0;
    for (int index = registers.size() - 1; index >= 0; index--)
      mac_write(registers[index].target, registers[index].address, $urandom);
    read_every_register(tag);
    wait_requests_done(8000);

    // address with no register, unknown targets, unknown opcodes
    for (int target = 0; target < 16; target++) begin
      mac_write(target, 8'hfe, 32'h5a5a_5a5a);
      mac_read(target, 8'hfe, tag);
      tag++;
    end
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode != OP_READ && opcode != OP_WRITE)
        request_queue.push_back(request_packet(opcode, $urandom_range(0, 15), tag, 8'h01, $urandom));
    end
    read_every_register(tag);
    wait_requests_done(8000);
  endtask

  initial begin
    initialize();
    read_options("tb_top");
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases/top/";
    core_clock_period = core_period;
    sample_period = 3.125;
    tck_period = 20.0;
    core_reset_min_ns = 4.0 * sample_period + 4.0 * core_period;
    sample_reset_min_ns = 4.0 * sample_period + 4.0 * core_period;
    tap_reset_min_ns = tck_period;
    define_registers();
    start_clocks();
    power_up_reset();
    case (test)
      "tap": begin
        run_tap();
        run_tap_update();
      end
      "bist": begin
        run_tap();
        run_bist();
      end
      "bist_fault": run_bist();
      "config": run_config();
      "resets": begin
        run_resets();
        run_reset_request();
      end
      "reset_mix": run_reset_mix();
      "workload": run_cases('{"workload"});
      "bist_traffic": run_bist_traffic();
      "bist_reset": run_bist_reset();
      "stall": begin
        start_following();
        run_stall();
      end
      "decode": run_cases('{"decode_rates_a", "decode_rates_b", "decode_rates_c", "decode_rates_d", "decode_edges"});
      "overlap": begin
        run_cases('{"decode_wide", "decode_overlap", "decode_weak_overlap", "decode_errors_a"});
        report_control = 32'h1;
        report_mask = 32'h26;
        run_cases('{"decode_errors_b"});
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
