module fakeram_256x64 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // fault injection: +mem_fault=<part of %m> +mem_fault_addr=<n> +mem_fault_bit=<n> +mem_fault_value=<0|1>
  reg fault_on;
  integer fault_addr;
  integer fault_bit;
  integer fault_value;
  reg [8*256-1:0] own_name;
  reg [8*256-1:0] pattern;
  integer own_length;
  integer pattern_length;
  integer start;
  integer position;
  reg same;
  reg [7:0] fault_word;
  reg [63:0] fault_mask;

  initial begin
    fault_on = 1'b0;
    pattern = 0;
    own_name = 0;
    $sformat(own_name, "%m");
    if ($value$plusargs("mem_fault=%s", pattern)) begin
      own_length = 0;
      pattern_length = 0;
      for (position = 0; position < 256; position = position + 1) begin
        if (own_name[8*position +: 8] != 8'd0)
          own_length = position + 1;
        if (pattern[8*position +: 8] != 8'd0)
          pattern_length = position + 1;
      end
      for (start = 0; start + pattern_length <= own_length; start = start + 1) begin
        same = (pattern_length > 0);
        for (position = 0; position < pattern_length; position = position + 1)
          if (own_name[8*(start+position) +: 8] != pattern[8*position +: 8])
            same = 1'b0;
        if (same)
          fault_on = 1'b1;
      end
    end
    if (!$value$plusargs("mem_fault_addr=%d", fault_addr))
      fault_addr = 0;
    if (!$value$plusargs("mem_fault_bit=%d", fault_bit))
      fault_bit = 0;
    if (!$value$plusargs("mem_fault_value=%d", fault_value))
      fault_value = 1;
    fault_word = fault_addr[7:0];
    fault_mask = 0;
    fault_mask[fault_bit] = 1'b1;
    if (fault_on)
      $display("%m: stuck-at-%0d on bit %0d of word %0d", fault_value, fault_bit, fault_addr);
  end

  // the stuck cell is forced on every read of its word
  wire fault_hit = fault_on && (addr_in == fault_word);
  wire [63:0] stuck_ones = (fault_hit && fault_value != 0) ? fault_mask : 64'd0;
  wire [63:0] stuck_zeros = (fault_hit && fault_value == 0) ? fault_mask : 64'd0;

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= (mem[addr_in] | stuck_ones) & ~stuck_zeros;
  end

endmodule
