// Behavioural model of the ASAP7 kit macro fakeram_256x128
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];
  integer index;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= memory[addr_in];
    else
      rd_out <= {128{1'bx}};

    // an unknown enable or address may have written anywhere
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
      for (index = 0; index < 256; index = index + 1)
        memory[index] <= {128{1'bx}};
  end

endmodule
