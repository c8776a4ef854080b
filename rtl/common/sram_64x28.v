module sram_64x28 (
  input clk,
  input bist_sel,
  input ce,
  input we,
  input [5:0] addr,
  input [27:0] wdata,
  input bist_ce,
  input bist_we,
  input [5:0] bist_addr,
  input [27:0] bist_wdata,
  output [27:0] rdata
);

  wire macro_ce = bist_sel ? bist_ce : ce;
  wire macro_we = bist_sel ? bist_we : we;
  wire [5:0] macro_addr = bist_sel ? bist_addr : addr;
  wire [27:0] macro_wdata = bist_sel ? bist_wdata : wdata;

  fakeram7_64x28 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

endmodule
