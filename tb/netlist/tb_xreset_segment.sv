`timescale 1ns/1ps

module tb_xreset_segment;

  localparam real CORE_PERIOD = 0.943;
  localparam integer RESET_CYCLES = 2;
  localparam integer TRAFFIC_CYCLES = 2500;

  // Inputs are unknown while rst_n is low, so that a port that takes a value
  // in reset leaves an unknown behind it.
  reg core_clk = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;
  `include "segment_ports.svh"

  reg [8*16-1:0] sequence_name;
  initial begin
    if (!$value$plusargs("reset=%s", sequence_name))
      sequence_name = "all";
  end

  `include "gate_level.svh"
  `include "unknown.svh"

  // samples at the line rate, one every three cycles, and a register read every 16 cycles
  reg [15:0] lfsr = 16'hace1;
  integer cycle = 0;
  integer requests = 0;
  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (rst_n !== 1'b1) begin
      in_valid <= 1'bx;
      in_i <= 12'hxxx;
      in_q <= 12'hxxx;
      cfg_valid <= 1'bx;
      cfg_write <= 1'bx;
      cfg_addr <= 8'hxx;
      cfg_wdata <= 32'hxxxxxxxx;
      floor_hold <= 4'hx;
      bist_mode <= 1'bx;
      bist_start <= 1'bx;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      in_valid <= cycle % 3 == 0;
      in_i <= {{2{lfsr[9]}}, lfsr[9:0]};
      in_q <= {{2{lfsr[15]}}, lfsr[15:6]};
      cfg_valid <= cycle % 16 == 0;
      cfg_write <= 1'b0;
      cfg_addr <= (cycle / 16) % 2 == 0 ? 8'h00 : 8'h09;
      cfg_wdata <= 32'd0;
      floor_hold <= 4'd0;
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
      if (cycle % 16 == 0)
        requests <= requests + 1;
    end
  end

  // control outputs just before each rising edge, from the first cycle after the release
  localparam integer SIGNALS = 6;
  `include "unknown_tally.svh"
  reg checking = 1'b0;
  integer sub_beats = 0;
  integer responses = 0;
  integer wrong_id = 0;
  integer data_unknown = 0;

  initial begin
    signal_name[0] = "evt_valid";
    signal_name[1] = "sub_valid";
    signal_name[2] = "cfg_rvalid";
    signal_name[3] = "bist_done";
    signal_name[4] = "bist_fail";
    signal_name[5] = "cfg_rdata with cfg_rvalid";
  end

  always @(posedge core_clk) begin
    #(CORE_PERIOD - 0.05);
    if (checking) begin
      judge(0, unknown(evt_valid));
      judge(1, unknown(sub_valid));
      judge(2, unknown(cfg_rvalid));
      judge(3, unknown(bist_done));
      judge(4, unknown(bist_fail));
      if (cfg_rvalid === 1'b1) begin
        judge(5, unknown(cfg_rdata));
        responses = responses + 1;
        if (cfg_rdata !== 32'h53470100 && cfg_rdata[31:16] !== 16'd0)
          wrong_id = wrong_id + 1;
      end
      if (sub_valid === 1'b1) begin
        sub_beats = sub_beats + 1;
        if (unknown({sub_index, sub_i, sub_q}))
          data_unknown = data_unknown + 1;
      end
      if (evt_valid === 1'b1 && unknown(evt_data))
        data_unknown = data_unknown + 1;
    end
  end

  task pulse_reset;
    begin
      @(negedge core_clk);
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge core_clk);
      rst_n = 1'b1;
      checking = 1'b1;
    end
  endtask

  integer failures;

  initial begin
    $display("tb_xreset_segment %0s: core %0.3f ns, rst_n low for %0d cycles", sequence_name, CORE_PERIOD, RESET_CYCLES);
    rst_n = 1'b0;
    #3;
    pulse_reset;
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    case (sequence_name)
      "all": ;
      "reset": begin
        pulse_reset;
        repeat (TRAFFIC_CYCLES) @(posedge core_clk);
      end
      default: $display("FAIL unknown reset sequence %0s", sequence_name);
    endcase

    failures = 0;
    report_unknowns(failures);
    if (sub_beats == 0 || responses == 0 || wrong_id != 0) begin
      $display("FAIL activity: %0d subchannel samples, %0d read responses, %0d with a wrong ID",
        sub_beats, responses, wrong_id);
      failures = failures + 1;
    end
    $display("FIGURE xreset_segment_%0s_sub_beats %0d", sequence_name, sub_beats);
    $display("FIGURE xreset_segment_%0s_responses %0d", sequence_name, responses);
    $display("FIGURE xreset_segment_%0s_data_unknown %0d", sequence_name, data_unknown);
    finish_check(sequence_name, failures);
  end

endmodule
