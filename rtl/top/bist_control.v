module bist_control (
  input clk,
  input rst_n,
  input test_mode,
  input enable_tck,
  input [3:0] partition_done,
  input [15:0] partition_fail,
  input [2:0] top_done,
  input [2:0] top_fail,
  output select,
  output start,
  output functional_hold,
  output functional_hold_next,
  output done,
  output [18:0] fail
);

  wire enable_core;

  cdc_sync #(.WIDTH(1)) u_enable_sync (
    .clk(clk),
    .d(enable_tck),
    .q(enable_core)
  );

  // the select register is on a scan chain, so it is forced low in test mode
  reg select_register;
  reg select_delayed;
  reg start_pulse;
  reg [3:0] release_count;
  reg hold_register;
  reg all_done;
  reg [18:0] all_fail;
  wire gated_select = select_register && !test_mode;

  // the hold of the next cycle, which the MAC port registers take as their own
  wire hold_next = (enable_core && !test_mode) || gated_select || (release_count > 4'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      select_register <= 1'b0;
      select_delayed <= 1'b0;
      start_pulse <= 1'b0;
      release_count <= 4'd0;
      hold_register <= 1'b0;
    end else begin
      select_register <= enable_core;
      select_delayed <= gated_select;
      start_pulse <= gated_select && !select_delayed;
      if (gated_select)
        release_count <= 4'd15;
      else if (release_count != 4'd0)
        release_count <= release_count - 4'd1;
      hold_register <= hold_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      all_done <= 1'b0;
      all_fail <= 19'd0;
    end else begin
      all_done <= (&partition_done) && (&top_done);
      all_fail <= {partition_fail, top_fail};
    end
  end

  assign select = gated_select;
  assign start = start_pulse;
  assign functional_hold = hold_register && !test_mode;
  assign functional_hold_next = hold_next && !test_mode;
  assign done = all_done;
  assign fail = all_fail;

endmodule
