// Reset synchronizer, bypassed by the pin in test mode
module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_synced;

  // plain flops so that they can join the scan chains
  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  assign rst = test_mode ? !rst_n : !rst_n_synced;

endmodule
