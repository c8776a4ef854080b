module mac_request (
  input clk,
  input rst_n,
  input core_reset_n,
  input in_valid,
  input [63:0] in_data,
  input port_close,
  output in_ready,
  output register_write,
  output [7:0] register_address,
  output [31:0] register_wdata,
  input [31:0] register_rdata,
  output [3:0] cfg_valid,
  output cfg_write,
  output [7:0] cfg_addr,
  output [31:0] cfg_wdata,
  input [3:0] cfg_rvalid,
  input [127:0] cfg_rdata,
  output response_valid,
  output [63:0] response_data,
  input response_sent
);

  localparam [3:0] OP_WRITE = 4'd1;
  localparam [3:0] OP_READ = 4'd2;
  localparam [3:0] TARGET_TOP = 4'd15;
  localparam [3:0] READ_TIMEOUT = 4'd11;

  reg ready;
  reg request_valid;
  reg [3:0] request_opcode;
  reg [3:0] request_target;
  reg [7:0] request_tag;
  reg [7:0] request_address;
  reg [31:0] request_data;
  reg access_active;
  reg access_read;
  reg [1:0] access_partition;
  reg [3:0] access_wait;
  reg [7:0] access_tag;
  reg [7:0] access_address;
  reg slot_busy;

  // a core reset clears the port register at once but ready only at the next edge
  wire accept = in_valid && ready && core_reset_n;

  // request register
  always @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= accept;
    if (accept) begin
      request_opcode <= in_data[63:60];
      request_target <= in_data[59:56];
      request_tag <= in_data[55:48];
      request_address <= in_data[39:32];
      request_data <= in_data[31:0];
    end
  end

  // decode
  wire is_write = request_valid && (request_opcode == OP_WRITE);
  wire is_read = request_valid && (request_opcode == OP_READ);
  wire to_top = (request_target == TARGET_TOP);
  wire to_partition = (request_target[3:2] == 2'b00);
  wire partition_access = (is_write || is_read) && to_partition;
  wire immediate_read = is_read && !to_partition;

  // partition access, one at a time
  wire [1:0] partition = request_target[1:0];
  wire partition_answer = cfg_rvalid[access_partition];
  wire [31:0] partition_data = cfg_rdata[32*access_partition+:32];
  wire read_done = access_active && access_read && partition_answer;
  wire read_timeout = access_active && access_read && !partition_answer && (access_wait == READ_TIMEOUT);
  wire write_done = access_active && !access_read && (access_wait == 4'd2);

  always @(posedge clk) begin
    if (!rst_n) begin
      access_active <= 1'b0;
      access_read <= 1'b0;
      access_wait <= 4'd0;
    end else if (partition_access) begin
      access_active <= 1'b1;
      access_read <= is_read;
      access_wait <= 4'd0;
    end else if (read_done || read_timeout || write_done) begin
      access_active <= 1'b0;
      access_read <= 1'b0;
    end else if (access_active) begin
      access_wait <= access_wait + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (partition_access) begin
      access_partition <= partition;
      access_tag <= request_tag;
      access_address <= request_address;
    end
  end

  // read response slot, busy until the response has left on mac_out
  always @(posedge clk) begin
    if (!rst_n)
      slot_busy <= 1'b0;
    else if (is_read)
      slot_busy <= 1'b1;
    else if (response_sent)
      slot_busy <= 1'b0;
  end

  // ready and its port register
  wire ready_next = !accept && !request_valid && !access_active && !slot_busy;
  reg port_ready;

  always @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= ready_next;
  end

  // The core reset clears the port register asynchronously, so that the MAC
  // sees the link closed at the first edge after core_rst_n falls. The flop
  // has no scan twin in ASAP7 and stays off the chains.
  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      port_ready <= 1'b0;
    else if (!rst_n || port_close)
      port_ready <= 1'b0;
    else
      port_ready <= ready_next;
  end

  assign in_ready = port_ready;

  assign register_write = is_write && to_top;
  assign register_address = request_address;
  assign register_wdata = request_data;

  assign cfg_valid = partition_access ? (4'd1 << partition) : 4'd0;
  assign cfg_write = is_write;
  assign cfg_addr = request_address;
  assign cfg_wdata = is_write ? request_data : 32'd0;

  // response packets
  wire immediate_error = !to_top;
  wire [31:0] immediate_data = to_top ? register_rdata : 32'd0;
  wire [63:0] immediate_word = {4'd1, request_target, request_tag, immediate_error, 7'd0, request_address, immediate_data};
  wire [31:0] access_data = read_done ? partition_data : 32'd0;
  wire [63:0] access_word = {4'd1, 2'b00, access_partition, access_tag, read_timeout, 7'd0, access_address, access_data};

  assign response_valid = immediate_read || read_done || read_timeout;
  assign response_data = immediate_read ? immediate_word : access_word;

endmodule
