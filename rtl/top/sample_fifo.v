module sample_fifo (
  input sample_clk,
  input sample_rst_n,
  input core_reset_sample_n,
  input sample_valid,
  input [11:0] sample_i,
  input [11:0] sample_q,
  output [7:0] drop_gray,
  input core_clk,
  input core_rst_n,
  input sample_reset_core_n,
  output read_running,
  output read_valid,
  output [11:0] read_i,
  output [11:0] read_q
);

  // input register
  reg input_valid;
  reg [11:0] input_i;
  reg [11:0] input_q;

  always @(posedge sample_clk) begin
    if (!sample_rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= sample_valid;
    input_i <= sample_i;
    input_q <= sample_q;
  end

  // write side
  reg [3:0] write_binary;
  reg [3:0] write_gray;
  reg [23:0] storage [0:7];
  reg reader_running;
  reg [3:0] read_gray;
  wire running_sample;
  wire [3:0] read_gray_sample;

  cdc_sync #(.WIDTH(1)) u_running_sync (
    .clk(sample_clk),
    .d(reader_running),
    .q(running_sample)
  );

  cdc_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk(sample_clk),
    .d(read_gray),
    .q(read_gray_sample)
  );

  wire write_clear = !sample_rst_n || !core_reset_sample_n;
  wire full = (write_gray == {~read_gray_sample[3:2], read_gray_sample[1:0]});
  wire write_enable = input_valid && !write_clear && running_sample && !full;
  wire [3:0] write_binary_next = write_binary + 4'd1;

  always @(posedge sample_clk) begin
    if (write_clear) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
    end
  end

  always @(posedge sample_clk) begin
    if (write_enable)
      storage[write_binary[2:0]] <= {input_i, input_q};
  end

  // dropped samples, counted in Gray code for the core side
  reg [7:0] drop_binary;
  reg [7:0] drop_code;
  wire drop = input_valid && sample_rst_n && !write_enable;
  wire [7:0] drop_binary_next = drop_binary + 8'd1;

  always @(posedge sample_clk) begin
    if (!sample_rst_n) begin
      drop_binary <= 8'd0;
      drop_code <= 8'd0;
    end else if (drop) begin
      drop_binary <= drop_binary_next;
      drop_code <= drop_binary_next ^ {1'b0, drop_binary_next[7:1]};
    end
  end

  assign drop_gray = drop_code;

  // read side, paced to one word every three cycles
  reg [3:0] read_binary;
  reg [1:0] pace;
  reg output_valid;
  reg [23:0] output_word;
  wire [3:0] write_gray_core;

  cdc_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk(core_clk),
    .d(write_gray),
    .q(write_gray_core)
  );

  wire read_clear = !core_rst_n || !sample_reset_core_n;
  wire empty = (read_gray == write_gray_core);
  wire read_enable = reader_running && !empty && (pace == 2'd0);
  wire [3:0] read_binary_next = read_binary + 4'd1;

  always @(posedge core_clk) begin
    if (read_clear) begin
      reader_running <= 1'b0;
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      pace <= 2'd0;
      output_valid <= 1'b0;
    end else begin
      reader_running <= 1'b1;
      output_valid <= read_enable;
      if (read_enable) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
        pace <= 2'd2;
      end else if (pace != 2'd0) begin
        pace <= pace - 2'd1;
      end
    end
  end

  // storage words are stable here: each was written before its pointer crossed
  always @(posedge core_clk) begin
    if (read_enable)
      output_word <= storage[read_binary[2:0]];
  end

  assign read_running = reader_running;
  assign read_valid = output_valid;
  assign read_i = output_word[23:12];
  assign read_q = output_word[11:0];

endmodule
