// Behavioural model of the ASAP7 kit macro fakeregfile_128x64
module fakeregfile_128x64 (
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  integer index;

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (index = 0; index < 128; index = index + 1)
        memory[index] <= {64{1'bx}};
  end

  // a read of the word being written returns X in the written bits
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx && wen_in !== 1'b0 && waddr_in == raddr_in)
      rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    else if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
