module sram_128x64 (
  input clk,
  input bist_sel,
  input ce,
  input we,
  input [6:0] addr,
  input [63:0] wdata,
  input bist_ce,
  input bist_we,
  input [6:0] bist_addr,
  input [63:0] bist_wdata,
  output [63:0] rdata
);

  wire macro_ce = bist_sel ? bist_ce : ce;
  wire macro_we = bist_sel ? bist_we : we;
  wire [6:0] macro_addr = bist_sel ? bist_addr : addr;
  wire [63:0] macro_wdata = bist_sel ? bist_wdata : wdata;

  fakeram7_128x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

endmodule
