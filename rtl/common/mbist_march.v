module mbist_march #(
  parameter ADDR_W = 6,
  parameter DATA_W = 28,
  parameter WORDS = 64
) (
  input clk,
  input rst_n,
  input start,
  output done,
  output fail,
  output mem_ce,
  output mem_we,
  output [ADDR_W-1:0] mem_addr,
  output [DATA_W-1:0] mem_wdata,
  input [DATA_W-1:0] mem_rdata
);

  localparam integer LAST_WORD = WORDS - 1;
  localparam [ADDR_W-1:0] LAST_ADDR = LAST_WORD[ADDR_W-1:0];

  // march elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  reg running;
  reg [2:0] element;
  reg [ADDR_W-1:0] address;
  reg second_op;

  wire descending = (element == 3'd3) || (element == 3'd4);
  wire single_op = (element == 3'd0) || (element == 3'd5);
  wire op_write = (element == 3'd0) || second_op;
  wire op_value = (element == 3'd2) || (element == 3'd4) ? ~second_op : second_op;
  wire element_end = descending ? (address == {ADDR_W{1'b0}}) : (address == LAST_ADDR);
  wire op_end = single_op || second_op;
  wire next_descending = (element == 3'd2) || (element == 3'd3);
  wire march_end = (element == 3'd5) && element_end;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= {ADDR_W{1'b0}};
      second_op <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= {ADDR_W{1'b0}};
      second_op <= 1'b0;
    end else if (running) begin
      if (!op_end) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (march_end)
          running <= 1'b0;
        else if (element_end) begin
          element <= element + 3'd1;
          address <= next_descending ? LAST_ADDR : {ADDR_W{1'b0}};
        end else if (descending)
          address <= address - {{(ADDR_W-1){1'b0}}, 1'b1};
        else
          address <= address + {{(ADDR_W-1){1'b0}}, 1'b1};
      end
    end
  end

  // memory pins
  reg issue_ce;
  reg issue_we;
  reg [ADDR_W-1:0] issue_addr;
  reg issue_value;
  reg issue_last;

  always @(posedge clk) begin
    if (!rst_n || start || !running) begin
      issue_ce <= 1'b0;
      issue_we <= 1'b0;
      issue_addr <= {ADDR_W{1'b0}};
      issue_value <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_ce <= 1'b1;
      issue_we <= op_write;
      issue_addr <= address;
      issue_value <= op_value;
      issue_last <= march_end;
    end
  end

  assign mem_ce = issue_ce;
  assign mem_we = issue_we;
  assign mem_addr = issue_addr;
  assign mem_wdata = {DATA_W{issue_value & issue_we}};

  // read check: data arrives one cycle after the read, compared and registered before it counts
  reg check_pending;
  reg check_value;
  reg check_last;
  reg miss;
  reg compare_last;
  reg done_flag;
  reg fail_flag;

  always @(posedge clk) begin
    if (!rst_n || start) begin
      check_pending <= 1'b0;
      check_value <= 1'b0;
      check_last <= 1'b0;
      miss <= 1'b0;
      compare_last <= 1'b0;
      done_flag <= 1'b0;
      fail_flag <= 1'b0;
    end else begin
      check_pending <= issue_ce & ~issue_we;
      check_value <= issue_value;
      check_last <= issue_last;
      miss <= check_pending & (mem_rdata != {DATA_W{check_value}});
      compare_last <= check_last;
      if (miss)
        fail_flag <= 1'b1;
      if (compare_last)
        done_flag <= 1'b1;
    end
  end

  assign done = done_flag;
  assign fail = fail_flag;

endmodule
