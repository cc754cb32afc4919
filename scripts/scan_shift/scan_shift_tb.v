// Scan shift through every chain of a walnut_llr netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam MARGIN = 128;
  localparam DEPTH = 16384;

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  walnut_llr dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .ctl_phase    (1'b0),
    .ctl_rst_n    (1'b1),
    .smp_tdata    (64'd0),
    .smp_tvalid   (1'b0),
    .smp_tready   (),
    .smp_tlast    (1'b0),
    .smp_tuser    (4'd0),
    .wgt_tdata    (128'd0),
    .wgt_tvalid   (1'b0),
    .wgt_tready   (),
    .wgt_tlast    (1'b0),
    .llr_tdata    (),
    .llr_tvalid   (),
    .llr_tready   (1'b0),
    .llr_tlast    (),
    .axil_awaddr  (12'd0),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_bresp   (),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_araddr  (12'd0),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_rdata   (),
    .axil_rresp   (),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .tck          (1'b0),
    .tms          (1'b1),
    .tdi          (1'b0),
    .trst_n       (1'b0),
    .tdo          (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #0.5 clk = ~clk;

  // chain table
  integer length [0:CHAINS-1];
  reg inverted [0:CHAINS-1];
  integer longest;
  integer file;
  integer chain;
  integer fields;
  integer index;
  integer value;
  reg [1023:0] table_path;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %0s", table_path);
    end
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      fields = $fscanf(file, "%d %d %d\n", index, length[chain], value);
      if (fields != 3 || index != chain || length[chain] < 1) begin
        $fatal(1, "bad line %0d in %0s", chain, table_path);
      end
      inverted[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $fclose(file);
    if (longest + MARGIN > DEPTH) begin
      $fatal(1, "chains longer than %0d flops", DEPTH - MARGIN);
    end
  end

  // shift and compare
  reg [CHAINS-1:0] sent [0:DEPTH-1];
  integer shifts;
  integer shift;
  integer errors [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer failed;
  reg expected;
  integer seed;

  initial begin
    seed = 1;
    #0.1;
    shifts = longest + MARGIN;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      compared[chain] = 0;
    end

    // scan_in changes at the falling edge, scan_out is read just before the next one
    for (shift = 0; shift < shifts; shift = shift + 1) begin
      @(negedge clk);
      sent[shift] = $random(seed);
      scan_in = sent[shift];
      @(posedge clk);
      #0.4;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (shift + 1 >= length[chain]) begin
          expected = sent[shift + 1 - length[chain]][chain] ^ inverted[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: scan_out is %b after %0d shifts, expected %b (bit %0d of scan_in)",
                       chain, scan_out[chain], shift + 1, expected, shift + 1 - length[chain]);
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0s, %0d of %0d bits wrong", chain, length[chain],
               inverted[chain] ? "inverted" : "true", errors[chain], compared[chain]);
      if (errors[chain] != 0) begin
        failed = failed + 1;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains broken", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
