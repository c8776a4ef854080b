module segment_history (
  input clk,
  input rst_n,
  input access_reset_n,
  input start,
  input [1:0] subchannel,
  input [15:0] index,
  input [7:0] sample,
  output [63:0] fill_word,
  output ram_ce,
  output ram_we,
  output [6:0] ram_addr,
  output [63:0] ram_wdata
);

  reg [1:0] sub_hold;
  reg [7:0] index_hold;
  reg [1:0] sample_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      sub_hold <= 2'd0;
      index_hold <= 8'd0;
      sample_wait <= 2'd0;
    end else begin
      sample_wait <= {sample_wait[0], start};
      if (start) begin
        sub_hold <= subchannel;
        index_hold <= index[7:0];
      end
    end
  end

  // word being filled, one per subchannel; the quantized sample arrives 2 cycles after start
  reg [255:0] fill;
  wire [4:0] fill_position = {sub_hold, index_hold[2:0]};

  // one enable a byte, not a variable part-select: Verilator misreads the
  // shift that Yosys writes for such a select, so sign-off would simulate a
  // different design
  genvar entry;
  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : fill_bytes
      always @(posedge clk) begin
        if (sample_wait[1] & (fill_position == entry))
          fill[8*entry +: 8] <= sample;
      end
    end
  endgenerate

  assign fill_word = fill[{sub_hold, 6'b000000} +: 64];

  // ten reads of window words 7, 6, 7, 6, 5 .. 0, then the write of a completed word.
  // Word 7 is the fill word when the window is aligned, so its two reads are skipped.
  wire aligned = (index[2:0] == 3'd7);
  wire [4:0] window_start = index[7:3] - 5'd8 + {4'd0, aligned};
  reg [4:0] window_hold;
  reg [3:0] slot;
  reg access_ce;
  reg access_we;
  reg [6:0] access_addr;

  wire [3:0] next_slot = slot + 4'd1;
  wire [3:0] later_word = 4'd9 - next_slot;
  wire [2:0] next_word = (next_slot == 4'd2) ? 3'd7 : ((next_slot == 4'd1) | (next_slot == 4'd3)) ? 3'd6 : later_word[2:0];
  wire next_read = (next_slot <= 4'd9);
  wire next_write = (next_slot == 4'd10);
  wire window_aligned = (index_hold[2:0] == 3'd7);

  always @(posedge clk) begin
    if (!rst_n) begin
      window_hold <= 5'd0;
      slot <= 4'd15;
      access_addr <= 7'd0;
    end else if (start) begin
      window_hold <= window_start;
      slot <= 4'd0;
      access_addr <= {subchannel, window_start + 5'd7};
    end else if (slot != 4'd15) begin
      slot <= next_write ? 4'd15 : next_slot;
      access_addr <= next_write ? {sub_hold, index_hold[7:3]} : {sub_hold, window_hold + {2'd0, next_word}};
    end
  end

  // The enables also take the partition's reset as it comes, since the rest
  // of the back end takes it a cycle late, so that the SRAM is idle from the
  // first cycle of a reset.
  always @(posedge clk) begin
    if (!access_reset_n) begin
      access_ce <= 1'b0;
      access_we <= 1'b0;
    end else if (!rst_n) begin
      access_ce <= 1'b0;
      access_we <= 1'b0;
    end else if (start) begin
      access_ce <= ~aligned;
      access_we <= 1'b0;
    end else if (slot != 4'd15) begin
      access_ce <= (next_read & ~(window_aligned & (next_slot == 4'd2))) | (next_write & window_aligned);
      access_we <= next_write;
    end else begin
      access_ce <= 1'b0;
      access_we <= 1'b0;
    end
  end

  assign ram_ce = access_ce;
  assign ram_we = access_we;
  assign ram_addr = access_addr;
  assign ram_wdata = fill_word;

endmodule
