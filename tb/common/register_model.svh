// access kinds: read-write, read-only constant, live state, clear on write, write-only
typedef enum logic [2:0] {ACCESS_RW, ACCESS_RO, ACCESS_LIVE, ACCESS_RC, ACCESS_WO} access_t;

typedef struct {
  logic [3:0] target;
  logic [7:0] address;
  access_t access;
  logic [31:0] reset_value;
  logic [31:0] write_mask;
} register_t;

register_t registers[$];
logic [31:0] register_value[int];

// live registers and counters read their reset value until the design has seen traffic
bit design_idle;

function automatic int register_key(input logic [3:0] target, input logic [7:0] address);
  return {target, address};
endfunction

function automatic int find_register(input logic [3:0] target, input logic [7:0] address);
  for (int index = 0; index < registers.size(); index++)
    if (registers[index].target == target && registers[index].address == address)
      return index;
  return -1;
endfunction

task automatic add_register(input logic [3:0] target, input logic [7:0] address, input access_t access,
                            input logic [31:0] reset_value, input logic [31:0] write_mask);
  register_t entry;
  entry.target = target;
  entry.address = address;
  entry.access = access;
  entry.reset_value = reset_value;
  entry.write_mask = write_mask;
  registers.push_back(entry);
  register_value[register_key(target, address)] = reset_value;
endtask

task automatic reset_register_model();
  foreach (registers[index])
    register_value[register_key(registers[index].target, registers[index].address)] = registers[index].reset_value;
endtask

// what a read returns: value and the bits that are checked
task automatic register_expectation(input logic [3:0] target, input logic [7:0] address,
                                    output logic [31:0] value, output logic [31:0] mask);
  int index;
  index = find_register(target, address);
  value = 32'd0;
  mask = 32'hffff_ffff;
  if (index >= 0) begin
    value = register_value[register_key(target, address)];
    if ((registers[index].access == ACCESS_LIVE || registers[index].access == ACCESS_RC) && !design_idle)
      mask = 32'd0;
  end
endtask

task automatic register_write(input logic [3:0] target, input logic [7:0] address, input logic [31:0] data);
  int index;
  int key;
  index = find_register(target, address);
  key = register_key(target, address);
  if (index >= 0) begin
    case (registers[index].access)
      ACCESS_RW: register_value[key] = (register_value[key] & ~registers[index].write_mask)
                                       | (data & registers[index].write_mask);
      ACCESS_RC: register_value[key] = 32'd0;
      default: ;
    endcase
  end
endtask

// partition registers
task automatic add_partition_registers(input logic [3:0] target);
  add_register(target, 8'h00, ACCESS_RO, 32'h5347_0100, 32'd0);
  add_register(target, 8'h01, ACCESS_RW, 32'h0000_0000, 32'h00ff_ffff);
  add_register(target, 8'h02, ACCESS_RW, 32'h0000_003f, 32'h0000_003f);
  add_register(target, 8'h03, ACCESS_RW, 32'h0010_006a, 32'h00ff_01ff);
  add_register(target, 8'h04, ACCESS_RW, 32'h0200_6b08, 32'h0701_ffff);
  add_register(target, 8'h05, ACCESS_RW, 32'h0140_0066, 32'h01ff_01ff);
  add_register(target, 8'h06, ACCESS_RW, 32'h000c_0040, 32'h00ff_00ff);
  add_register(target, 8'h07, ACCESS_RW, 32'h0000_1002, 32'h0000_ff0f);
  add_register(target, 8'h08, ACCESS_RW, 32'h0000_1d4c, 32'h0000_1fff);
  add_register(target, 8'h09, ACCESS_LIVE, 32'd0, 32'd0);
  add_register(target, 8'h0a, ACCESS_LIVE, 32'd0, 32'd0);
  add_register(target, 8'h0b, ACCESS_WO, 32'd0, 32'd0);
  for (int k = 0; k < 4; k++)
    add_register(target, 8'h0c + k, ACCESS_LIVE, 32'h000b_01ff, 32'd0);
  for (int kind = 0; kind < 5; kind++)
    add_register(target, 8'h10 + kind, ACCESS_LIVE, 32'd0, 32'd0);
endtask
