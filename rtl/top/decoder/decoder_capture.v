module decoder_capture (
  input clk,
  input rst_n,
  input enable,
  input [3:0] subchannel,
  input [15:0] sample_index,
  input [3:0] sub_valid,
  input [7:0] sub_index,
  input [47:0] sub_i,
  input [47:0] sub_q,
  input store_enable,
  output line_we,
  output [5:0] line_waddr,
  output [63:0] line_wdata,
  output line_re,
  output [5:0] line_raddr,
  input [63:0] line_rdata,
  output beat,
  output [15:0] beat_index,
  output exit_valid,
  output [15:0] exit_index,
  output [11:0] exit_i,
  output [11:0] exit_q
);

  localparam DEPTH = 12;

  // index of the current round, taken at partition 0's subchannel 0 beat, when sample_index is settled
  reg [15:0] round_index;

  always @(posedge clk) begin
    if (!rst_n)
      round_index <= 16'd0;
    else if (sub_valid[0] && (sub_index[1:0] == 2'd0))
      round_index <= sample_index;
  end

  wire [1:0] partition = subchannel[3:2];
  wire [1:0] position = subchannel[1:0];
  reg selected_valid;
  reg [1:0] selected_index;
  reg [11:0] selected_i;
  reg [11:0] selected_q;

  // sample stream of the claimed subchannel
  always @(*) begin
    case (partition)
      2'd0: begin
        selected_valid = sub_valid[0];
        selected_index = sub_index[1:0];
        selected_i = sub_i[11:0];
        selected_q = sub_q[11:0];
      end
      2'd1: begin
        selected_valid = sub_valid[1];
        selected_index = sub_index[3:2];
        selected_i = sub_i[23:12];
        selected_q = sub_q[23:12];
      end
      2'd2: begin
        selected_valid = sub_valid[2];
        selected_index = sub_index[5:4];
        selected_i = sub_i[35:24];
        selected_q = sub_q[35:24];
      end
      default: begin
        selected_valid = sub_valid[3];
        selected_index = sub_index[7:6];
        selected_i = sub_i[47:36];
        selected_q = sub_q[47:36];
      end
    endcase
  end

  wire take = enable && selected_valid && (selected_index == position);
  wire [15:0] take_index = (position == 2'd0) ? sample_index : round_index;

  // delay line of DEPTH samples in words 0 to 15 of the survivor memory, so that a late
  // LTF_TIMING still finds the long symbols; the memory holds the sample on its read port
  // until the next take
  reg [3:0] slot;
  reg [3:0] fill;
  reg beat_reg;
  reg [15:0] beat_index_reg;
  reg exit_reg;
  reg [15:0] exit_index_reg;
  wire [3:0] exit_slot = slot - 4'd12;

  always @(posedge clk) begin
    if (!rst_n || !enable) begin
      slot <= 4'd0;
      fill <= 4'd0;
      beat_reg <= 1'b0;
      exit_reg <= 1'b0;
    end else begin
      beat_reg <= take;
      exit_reg <= take && (fill == DEPTH);
      if (take)
        slot <= slot + 4'd1;
      if (take && (fill != DEPTH))
        fill <= fill + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      beat_index_reg <= take_index;
      exit_index_reg <= take_index - 16'd12;
    end
  end

  assign line_we = take && store_enable;
  assign line_waddr = {2'b00, slot};
  assign line_wdata = {40'd0, selected_i, selected_q};
  assign line_re = take && store_enable;
  assign line_raddr = {2'b00, exit_slot};

  assign beat = beat_reg;
  assign beat_index = beat_index_reg;
  assign exit_valid = exit_reg;
  assign exit_index = exit_index_reg;
  assign exit_i = line_rdata[23:12];
  assign exit_q = line_rdata[11:0];

endmodule
