`timescale 1ns/1ps

module tb_scan;

`ifdef SCAN_TOP
  localparam CHAINS = 32;
`else
  localparam CHAINS = 8;
`endif
  localparam LONGEST_ALLOWED = 8192;
  localparam MARGIN = 16;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift at 100 MHz, every clock of the level on the same edges
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  cca_top dut (
    .sample_clk(clk),
    .sample_rst_n(1'b1),
    .sample_valid(1'b0),
    .sample_i(12'd0),
    .sample_q(12'd0),
    .core_clk(clk),
    .core_rst_n(1'b1),
    .mac_in_valid(1'b0),
    .mac_in_data(64'd0),
    .mac_in_ready(),
    .mac_out_valid(),
    .mac_out_data(),
    .mac_out_ready(1'b0),
    .mac_busy(),
    .tck(1'b0),
    .tms(1'b0),
    .tdi(1'b0),
    .tdo(),
    .tdo_en(),
    .trst_n(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  cca_segment dut (
    .core_clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_i(12'd0),
    .in_q(12'd0),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(),
    .cfg_rvalid(),
    .evt_valid(),
    .evt_data(),
    .floor_hold(4'd0),
    .sub_valid(),
    .sub_index(),
    .sub_i(),
    .sub_q(),
    .bist_mode(1'b0),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // flops and inversions of each chain, from its chain order
  logic [31:0] chain_info [0:CHAINS-1];
  int length [CHAINS];
  bit polarity [CHAINS];
  int longest;
  int flush_cycles;
  int total_cycles;

  logic [CHAINS-1:0] stream [0:4*LONGEST_ALLOWED];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed_chains;
  string info_file;
  longint unsigned state;
  int cycle;
  int source;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%s", info_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++)
      chain_info[k] = 32'hffffffff;
    $readmemh(info_file, chain_info);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (chain_info[k] === 32'hffffffff || chain_info[k][31:1] == 0 || chain_info[k][31:1] > LONGEST_ALLOWED) begin
        $display("SCAN FAIL: chain %0d has no usable length in %s", k, info_file);
        $finish;
      end
      length[k] = chain_info[k][31:1];
      polarity[k] = chain_info[k][0];
      if (length[k] > longest)
        longest = length[k];
    end

    // A flush pattern (0011) long enough to fill the longest chain, then a
    // pseudo-random one as long, then zeros while the last bits come out.
    flush_cycles = longest + MARGIN;
    total_cycles = 2 * flush_cycles + longest;
    state = 64'h9e3779b97f4a7c15;
    void'($value$plusargs("seed=%d", state));
    for (int c = 0; c < total_cycles; c++) begin
      if (c < flush_cycles) begin
        stream[c] = {CHAINS{c[1]}};
      end else if (c < 2 * flush_cycles) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        stream[c] = state[CHAINS-1:0];
      end else begin
        stream[c] = '0;
      end
    end

    // inputs change on the falling edge, outputs are read just before the
    // rising edge, after the lockup latches have opened
    for (cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      scan_in = stream[cycle];
      #4;
      for (int k = 0; k < CHAINS; k++) begin
        source = cycle - length[k];
        if (source >= 0 && source < 2 * flush_cycles) begin
          expected = stream[source][k] ^ polarity[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0)
              first_mismatch[k] = cycle;
            mismatches[k]++;
          end
        end
      end
    end

    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: %5d flops, %s, %5d bits compared, %5d wrong%s", k, length[k],
               polarity[k] ? "inverting" : "in phase", compared[k], mismatches[k],
               mismatches[k] ? $sformatf(", first in cycle %0d", first_mismatch[k]) : "");
      if (mismatches[k] != 0 || compared[k] != 2 * flush_cycles)
        failed_chains++;
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest %0d", longest);
    $display("FIGURE scan_cycles %0d", total_cycles);
    if (failed_chains)
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    else
      $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
