// Saturating error counters
module event_counters (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       pulse,
  input  logic [3:0]       clear,
  output logic [3:0][15:0] count
);

  logic [3:0] clear_seen;
  logic [3:0] clear_now;

  // A clear from ctl_clk stays high for two core cycles. We act on its first cycle only, so that
  // one event at most is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= '0;
    end else begin
      clear_seen <= clear;
    end
  end

  assign clear_now = clear & ~clear_seen;

  for (genvar i = 0; i < 4; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst || clear_now[i]) begin
        count[i] <= '0;
      end else if (pulse[i] && count[i] != 16'hFFFF) begin
        count[i] <= count[i] + 16'd1;
      end
    end
  end

endmodule
