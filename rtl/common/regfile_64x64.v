module regfile_64x64 (
  input clk,
  input bist_sel,
  input we,
  input [5:0] waddr,
  input [63:0] wdata,
  input re,
  input [5:0] raddr,
  input bist_we,
  input [5:0] bist_waddr,
  input [63:0] bist_wdata,
  input bist_re,
  input [5:0] bist_raddr,
  output [63:0] rdata
);

  wire macro_we = bist_sel ? bist_we : we;
  wire [5:0] macro_waddr = bist_sel ? bist_waddr : waddr;
  wire [63:0] macro_wdata = bist_sel ? bist_wdata : wdata;
  wire macro_re = bist_sel ? bist_re : re;
  wire [5:0] macro_raddr = bist_sel ? bist_raddr : raddr;

  // whole-word writes only
  fakeregfile_64x64 u_macro (
    .wclk(clk),
    .rclk(clk),
    .wen_in(macro_we),
    .ren_in(macro_re),
    .waddr_in(macro_waddr),
    .raddr_in(macro_raddr),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}}),
    .rdata_out(rdata)
  );

endmodule
