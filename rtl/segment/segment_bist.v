module segment_bist (
  input clk,
  input rst_n,
  input test_mode,
  input bist_mode,
  input bist_start,
  output bist_select,
  output function_reset_n,
  output bist_done,
  output [3:0] bist_fail,
  output bank0_ce,
  output bank0_we,
  output [5:0] bank0_addr,
  output [27:0] bank0_wdata,
  input [27:0] bank0_rdata,
  output bank1_ce,
  output bank1_we,
  output [5:0] bank1_addr,
  output [27:0] bank1_wdata,
  input [27:0] bank1_rdata,
  output history_ce,
  output history_we,
  output [6:0] history_addr,
  output [63:0] history_wdata,
  input [63:0] history_rdata,
  output metric_ce,
  output metric_we,
  output [7:0] metric_addr,
  output [63:0] metric_wdata,
  input [63:0] metric_rdata
);

  reg mode_reg;
  reg start_reg;

  always @(posedge clk) begin
    if (!rst_n) begin
      mode_reg <= 1'b0;
      start_reg <= 1'b0;
    end else begin
      mode_reg <= bist_mode;
      start_reg <= bist_start;
    end
  end

  // the select is forced low in scan shift and capture
  wire select = mode_reg & ~test_mode;
  wire march_start = start_reg & select;

  // functional logic stays in reset for 16 cycles after the select falls
  reg [4:0] release_count;

  always @(posedge clk) begin
    if (!rst_n)
      release_count <= 5'd0;
    else if (select)
      release_count <= 5'd16;
    else if (release_count != 5'd0)
      release_count <= release_count - 5'd1;
  end

  assign bist_select = select;
  assign function_reset_n = rst_n & ~select & (release_count == 5'd0);

  // The controllers take the reset a cycle late from a register, which keeps
  // rst_n off their paths. They are idle after it, and the select that hands
  // them the SRAMs is reset at once. Outside test mode they are also held in
  // reset while the select is low, so that a run cut short by bist_mode
  // falling leaves no done or fail flags. The register follows bist_mode, one
  // cycle ahead of the select, so that a start in the first cycle is taken.
  reg march_reset_n;

  always @(posedge clk) begin
    march_reset_n <= rst_n & (bist_mode | test_mode);
  end

  wire [3:0] done;
  wire [3:0] fail;

  mbist_march #(
    .ADDR_W(6),
    .DATA_W(28),
    .WORDS(64)
  ) u_march_bank0 (
    .clk(clk),
    .rst_n(march_reset_n),
    .start(march_start),
    .done(done[0]),
    .fail(fail[0]),
    .mem_ce(bank0_ce),
    .mem_we(bank0_we),
    .mem_addr(bank0_addr),
    .mem_wdata(bank0_wdata),
    .mem_rdata(bank0_rdata)
  );

  mbist_march #(
    .ADDR_W(6),
    .DATA_W(28),
    .WORDS(64)
  ) u_march_bank1 (
    .clk(clk),
    .rst_n(march_reset_n),
    .start(march_start),
    .done(done[1]),
    .fail(fail[1]),
    .mem_ce(bank1_ce),
    .mem_we(bank1_we),
    .mem_addr(bank1_addr),
    .mem_wdata(bank1_wdata),
    .mem_rdata(bank1_rdata)
  );

  mbist_march #(
    .ADDR_W(7),
    .DATA_W(64),
    .WORDS(128)
  ) u_march_history (
    .clk(clk),
    .rst_n(march_reset_n),
    .start(march_start),
    .done(done[2]),
    .fail(fail[2]),
    .mem_ce(history_ce),
    .mem_we(history_we),
    .mem_addr(history_addr),
    .mem_wdata(history_wdata),
    .mem_rdata(history_rdata)
  );

  mbist_march #(
    .ADDR_W(8),
    .DATA_W(64),
    .WORDS(256)
  ) u_march_metric (
    .clk(clk),
    .rst_n(march_reset_n),
    .start(march_start),
    .done(done[3]),
    .fail(fail[3]),
    .mem_ce(metric_ce),
    .mem_we(metric_we),
    .mem_addr(metric_addr),
    .mem_wdata(metric_wdata),
    .mem_rdata(metric_rdata)
  );

  reg done_reg;
  reg [3:0] fail_reg;
  wire all_done = select & (&done);

  always @(posedge clk) begin
    if (!rst_n) begin
      done_reg <= 1'b0;
      fail_reg <= 4'd0;
    end else begin
      done_reg <= all_done;
      fail_reg <= all_done ? fail : 4'd0;
    end
  end

  assign bist_done = done_reg;
  assign bist_fail = fail_reg;

endmodule
