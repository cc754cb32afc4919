// 128 x 64 two-port register file with its MBIST port, both ports on clk
module sram_128x64 (
  input  logic        clk,

  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_ren;
  logic [6:0]  macro_raddr;

  // MBIST select, full words in test
  assign macro_wen = bist_en ? bist_wen : wen;
  assign macro_waddr = bist_en ? bist_addr : waddr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;
  assign macro_wmask = bist_en ? '1 : wmask;
  assign macro_ren = bist_en ? bist_ren : ren;
  assign macro_raddr = bist_en ? bist_addr : raddr;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

endmodule
