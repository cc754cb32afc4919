// Reset of a walnut_llr netlist from an unknown state
`timescale 1ns/1ps

module four_state_sim_tb;

  localparam RESET_CYCLES = 32;
  localparam SETTLE_CYCLES = 16;
  localparam RUN_CYCLES = 64;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg ctl_rst_n = 1'b0;
  reg ctl_phase = 1'b0;
  reg trst_n = 1'b1;

  wire smp_tready;
  wire wgt_tready;
  wire llr_tvalid;
  wire llr_tlast;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire axil_arready;
  wire axil_rvalid;
  wire tdo;

  walnut_llr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctl_phase    (ctl_phase),
    .ctl_rst_n    (ctl_rst_n),
    .smp_tdata    (64'd0),
    .smp_tvalid   (1'b0),
    .smp_tready   (smp_tready),
    .smp_tlast    (1'b0),
    .smp_tuser    (4'd0),
    .wgt_tdata    (128'd0),
    .wgt_tvalid   (1'b0),
    .wgt_tready   (wgt_tready),
    .wgt_tlast    (1'b0),
    .llr_tdata    (),
    .llr_tvalid   (llr_tvalid),
    .llr_tready   (1'b1),
    .llr_tlast    (llr_tlast),
    .axil_awaddr  (12'd0),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_bresp   (),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_araddr  (12'd0),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_rdata   (),
    .axil_rresp   (),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .tck          (1'b0),
    .tms          (1'b1),
    .tdi          (1'b0),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     ()
  );

  // clk from time 0, ctl_phase high in the cycle after each even edge
  integer edges = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    ctl_phase <= #0.1 (edges % 2 == 0);
    edges <= edges + 1;
  end

  wire [9:0] controls = {smp_tready, wgt_tready, llr_tvalid, llr_tlast, axil_awready, axil_wready,
                         axil_bvalid, axil_arready, axil_rvalid, tdo};
  reg [8*13-1:0] names [0:9];
  reg [9:0] unknown = 10'd0;
  integer cycle;
  integer bit_index;

  // TAP reset with tck stopped
  initial begin
    #2.3 trst_n = 1'b0;
  end

  initial begin
    names[9] = "smp_tready";
    names[8] = "wgt_tready";
    names[7] = "llr_tvalid";
    names[6] = "llr_tlast";
    names[5] = "axil_awready";
    names[4] = "axil_wready";
    names[3] = "axil_bvalid";
    names[2] = "axil_arready";
    names[1] = "axil_rvalid";
    names[0] = "tdo";

    #0.4;
    $display("smp_tready to tdo before the first edge: %b", controls);

    // outputs are judged once the resets have had time to act
    for (cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        trst_n = 1'b1;
      end
      if (cycle >= SETTLE_CYCLES) begin
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin
          if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1 && !unknown[bit_index]) begin
            $display("%0s is %b in cycle %0d (%0s)", names[bit_index], controls[bit_index], cycle,
                     cycle < RESET_CYCLES ? "in reset" : "after release");
            unknown[bit_index] = 1'b1;
          end
        end
      end
    end

    $display("smp_tready to tdo at the end: %b", controls);
    if (unknown != 10'd0) begin
      $display("FOUR STATE FAIL: unknown control outputs %b (smp_tready to tdo)", unknown);
      $fatal(1, "four-state reset check failed");
    end
    $display("FOUR STATE PASS: control outputs known from cycle %0d of reset to %0d cycles after release",
             SETTLE_CYCLES, RUN_CYCLES);
    $finish;
  end

endmodule
