// Synthesis would merge the four copies of the outbound registers into one
// set that drives every partition across the L, so each copy is kept as a
// module of its own.
(* keep_hierarchy *)
module boundary_registers (
  input clk,
  input core_reset_n,
  input functional_rst_n,

  // toward the partition
  input broadcast_valid,
  input [11:0] broadcast_i,
  input [11:0] broadcast_q,
  input request_cfg_valid,
  input request_cfg_write,
  input [7:0] request_cfg_addr,
  input [31:0] request_cfg_wdata,
  input [3:0] busy,
  input bist_select,
  input bist_start,
  output reg segment_rst_n,
  output reg in_valid,
  output reg [11:0] in_i,
  output reg [11:0] in_q,
  output reg cfg_valid,
  output reg cfg_write,
  output reg [7:0] cfg_addr,
  output reg [31:0] cfg_wdata,
  output reg [3:0] floor_hold,
  output reg bist_mode,
  output reg bist_start_out,

  // from the partition
  input port_cfg_rvalid,
  input [31:0] port_cfg_rdata,
  input port_evt_valid,
  input [47:0] port_evt_data,
  input port_sub_valid,
  input [1:0] port_sub_index,
  input [11:0] port_sub_i,
  input [11:0] port_sub_q,
  input port_bist_done,
  input [3:0] port_bist_fail,
  output reg cfg_rvalid,
  output reg [31:0] cfg_rdata,
  output reg evt_valid,
  output reg [47:0] evt_data,
  output reg sub_valid,
  output reg [1:0] sub_index,
  output reg [11:0] sub_i,
  output reg [11:0] sub_q,
  output reg bist_done_in,
  output reg [3:0] bist_fail_in
);

  always @(posedge clk) begin
    segment_rst_n <= core_reset_n;
    in_i <= broadcast_i;
    in_q <= broadcast_q;
    cfg_write <= request_cfg_write;
    cfg_addr <= request_cfg_addr;
    cfg_wdata <= request_cfg_wdata;
    floor_hold <= busy;
    cfg_rdata <= port_cfg_rdata;
    evt_data <= port_evt_data;
    sub_index <= port_sub_index;
    sub_i <= port_sub_i;
    sub_q <= port_sub_q;
    bist_fail_in <= port_bist_fail;
  end

  always @(posedge clk) begin
    if (!functional_rst_n) begin
      in_valid <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_rvalid <= 1'b0;
      evt_valid <= 1'b0;
      sub_valid <= 1'b0;
    end else begin
      in_valid <= broadcast_valid;
      cfg_valid <= request_cfg_valid;
      cfg_rvalid <= port_cfg_rvalid;
      evt_valid <= port_evt_valid;
      sub_valid <= port_sub_valid;
    end
  end

  always @(posedge clk) begin
    if (!core_reset_n) begin
      bist_mode <= 1'b0;
      bist_start_out <= 1'b0;
      bist_done_in <= 1'b0;
    end else begin
      bist_mode <= bist_select;
      bist_start_out <= bist_start;
      bist_done_in <= port_bist_done;
    end
  end

endmodule
