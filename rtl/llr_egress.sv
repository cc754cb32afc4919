// LLR stream output from two skid registers, the first of which drives the port
module llr_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic [127:0] read_data,
  input  logic         read_last,
  output logic         egress_pop,

  output logic [127:0] llr_tdata,
  output logic         llr_tvalid,
  input  logic         llr_tready,
  output logic         llr_tlast
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         head_clock;
  logic         skid_clock;

  // llr_tready only reaches the gate enables, so the port sees a short path
  assign egress_pop = llr_tvalid && llr_tready;
  assign head_free = !llr_tvalid || llr_tready;
  assign head_load = head_free && (skid_valid || read_valid);
  assign skid_load = read_valid && !(head_free && !skid_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_tvalid <= 1'b0;
      llr_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        llr_tvalid <= skid_valid || read_valid;
      end
      if (head_load) begin
        llr_tlast <= skid_valid ? skid_last : read_last;
      end
      skid_valid <= skid_load || (skid_valid && !head_free);
    end
  end

  clk_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always_ff @(posedge head_clock) begin
    llr_tdata <= skid_valid ? skid_data : read_data;
  end

  clk_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= read_data;
    skid_last <= read_last;
  end

  assert property (@(posedge clk) disable iff (rst) !(read_valid && skid_valid && !head_free));

endmodule
