// SINR table latency after the last weight beat of each set, on a walnut_llr netlist
`timescale 1ns/1ps

module sinr_latency_tb;

  localparam SETS = 8;
  localparam RESET_CYCLES = 32;
  localparam DRAIN_CYCLES = 64;
  localparam TIMEOUT_CYCLES = 2000;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg ctl_rst_n = 1'b0;
  reg ctl_phase = 1'b0;

  reg [127:0] wgt_tdata = 128'd0;
  reg wgt_tvalid = 1'b0;
  reg wgt_tlast = 1'b0;
  wire wgt_tready;

  walnut_llr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctl_phase    (ctl_phase),
    .ctl_rst_n    (ctl_rst_n),
    .smp_tdata    (64'd0),
    .smp_tvalid   (1'b0),
    .smp_tready   (),
    .smp_tlast    (1'b0),
    .smp_tuser    (4'd0),
    .wgt_tdata    (wgt_tdata),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tready   (wgt_tready),
    .wgt_tlast    (wgt_tlast),
    .llr_tdata    (),
    .llr_tvalid   (),
    .llr_tready   (1'b1),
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
    .axil_bready  (1'b1),
    .axil_araddr  (12'd0),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_rdata   (),
    .axil_rresp   (),
    .axil_rvalid  (),
    .axil_rready  (1'b1),
    .tck          (1'b0),
    .tms          (1'b1),
    .tdi          (1'b0),
    .trst_n       (1'b0),
    .tdo          (),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     ()
  );

  // clk with rising edges at n + 0.5 ns, so edge n is cycle n
  integer edges = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    ctl_phase <= #0.1 (edges % 2 == 0);
    edges <= edges + 1;
  end

  // slot 2 from its first set, then slot 3, whose first set closes slot 2
  reg [1:0] set_slot [0:SETS-1];
  reg set_first [0:SETS-1];
  reg [6:0] set_group [0:SETS-1];
  integer set_stall [0:SETS-1];
  integer header_cycle [0:SETS-1];
  integer last_beat_cycle [0:SETS-1];
  integer entry_cycle [0:SETS-1];
  reg [3:0] set_layers [0:SETS-1];
  reg header_seen [0:SETS-1];

  initial begin
    set_slot[0] = 2; set_first[0] = 1; set_group[0] = 7'd5;   set_stall[0] = 0;
    set_slot[1] = 2; set_first[1] = 0; set_group[1] = 7'd6;   set_stall[1] = 0;
    set_slot[2] = 2; set_first[2] = 0; set_group[2] = 7'd7;   set_stall[2] = 0;
    set_slot[3] = 2; set_first[3] = 0; set_group[3] = 7'd127; set_stall[3] = 3;
    set_slot[4] = 2; set_first[4] = 0; set_group[4] = 7'd0;   set_stall[4] = 0;
    set_slot[5] = 3; set_first[5] = 1; set_group[5] = 7'd5;   set_stall[5] = 0;
    set_slot[6] = 3; set_first[6] = 0; set_group[6] = 7'd64;  set_stall[6] = 0;
    set_slot[7] = 3; set_first[7] = 0; set_group[7] = 7'd1;   set_stall[7] = 0;
  end

  // table writes at the macros' own clock pins
  integer table_writes = 0;
  integer stray_writes = 0;
  integer unknown_enables = 0;
  reg checking = 1'b0;

  // The task is automatic because both macro clocks can rise in one time step, and Icarus then
  // lets the two calls of a static task share their arguments.
  task automatic table_write;
    input integer buffer;
    input wen;
    input [6:0] address;
    input [63:0] mask;
    integer i;
    integer owner;
    reg [3:0] layers;
    begin
      if (checking && wen !== 1'b0 && wen !== 1'b1) begin
        if (unknown_enables == 0)
          $display("table %0d write enable is %b in cycle %0d", buffer, wen, $rtoi($realtime));
        unknown_enables = unknown_enables + 1;
      end
      if (checking && wen === 1'b1) begin
        table_writes = table_writes + 1;
        layers = {|mask[63:48], |mask[47:32], |mask[31:16], |mask[15:0]};

        // the oldest open set of this buffer and group takes the write
        owner = -1;
        for (i = SETS - 1; i >= 0; i = i - 1)
          if (header_seen[i] && set_slot[i][0] == buffer && set_group[i] == address && set_layers[i] != 4'hF)
            owner = i;

        if (owner < 0) begin
          $display("table %0d write to group %0d (mask %h) in cycle %0d belongs to no set",
                   buffer, address, mask, $rtoi($realtime));
          stray_writes = stray_writes + 1;
        end else begin
          set_layers[owner] = set_layers[owner] | layers;
          if (set_layers[owner] == 4'hF)
            entry_cycle[owner] = $rtoi($realtime);
        end
      end
    end
  endtask

  always @(posedge dut.\u_sinr_table[0].u_sram/u_macro .wclk)
    table_write(0, dut.\u_sinr_table[0].u_sram/u_macro .wen_in,
                dut.\u_sinr_table[0].u_sram/u_macro .waddr_in,
                dut.\u_sinr_table[0].u_sram/u_macro .wmask_in);

  always @(posedge dut.\u_sinr_table[1].u_sram/u_macro .wclk)
    table_write(1, dut.\u_sinr_table[1].u_sram/u_macro .wen_in,
                dut.\u_sinr_table[1].u_sram/u_macro .waddr_in,
                dut.\u_sinr_table[1].u_sram/u_macro .wmask_in);

  // weight stream, one beat offered from the falling edge until its handshake
  integer handshake_cycle;

  task send_beat;
    input [127:0] data;
    input last;
    begin
      @(negedge clk);
      wgt_tdata = data;
      wgt_tlast = last;
      wgt_tvalid = 1'b1;
      @(posedge clk);
      while (wgt_tready !== 1'b1)
        @(posedge clk);
      handshake_cycle = $rtoi($realtime);
    end
  endtask

  task idle;
    input integer cycles;
    begin
      @(negedge clk);
      wgt_tvalid = 1'b0;
      wgt_tlast = 1'b0;
      repeat (cycles)
        @(posedge clk);
    end
  endtask

  task send_set;
    input integer index;
    reg [127:0] header;
    integer beat;
    begin
      header = 128'd0;
      header[63:0] = {16'h0c00, 16'h0600, 16'h0300, 16'h0180} + index;
      header[70:64] = set_group[index];
      header[73:72] = set_slot[index];
      header[74] = set_first[index];
      send_beat(header, 1'b0);
      header_cycle[index] = handshake_cycle;
      header_seen[index] = 1'b1;

      for (beat = 1; beat <= 8; beat = beat + 1) begin
        if (beat == 8 && set_stall[index] > 0)
          idle(set_stall[index]);
        send_beat({4{index[7:0], beat[7:0], 16'h2a55}}, beat == 8);
      end
      last_beat_cycle[index] = handshake_cycle;
    end
  endtask

  // watchdog
  always @(posedge clk)
    if ($rtoi($realtime) > TIMEOUT_CYCLES) begin
      $display("SINR LATENCY FAIL: still running at cycle %0d", $rtoi($realtime));
      $fatal(1, "SINR latency check timed out");
    end

  integer deadline;
  integer index;
  integer latency;
  integer worst;
  integer measured;
  integer failures;

  initial begin
    if (!$value$plusargs("deadline=%d", deadline))
      deadline = 18;
    for (index = 0; index < SETS; index = index + 1) begin
      header_seen[index] = 1'b0;
      set_layers[index] = 4'h0;
      entry_cycle[index] = -1;
    end

    // both resets, released together
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    checking = 1'b1;

    // every set at full rate except the stalled one
    for (index = 0; index < SETS; index = index + 1)
      send_set(index);
    idle(DRAIN_CYCLES);

    worst = 0;
    measured = 0;
    failures = 0;
    for (index = 0; index < SETS; index = index + 1) begin
      if (entry_cycle[index] < 0) begin
        $display("set %0d slot %0d group %3d%0s: header in cycle %0d, last beat in %0d, entry incomplete (layers %b)",
                 index, set_slot[index], set_group[index], set_first[index] ? " first" : "",
                 header_cycle[index], last_beat_cycle[index], set_layers[index]);
        failures = failures + 1;
      end else begin
        latency = entry_cycle[index] - last_beat_cycle[index];
        $display("set %0d slot %0d group %3d%0s: header in cycle %0d, last beat in %0d, entry in %0d, %0d cycles%0s",
                 index, set_slot[index], set_group[index], set_first[index] ? " first" : "",
                 header_cycle[index], last_beat_cycle[index], entry_cycle[index], latency,
                 latency > deadline ? " LATE" : "");
        if (latency > deadline)
          failures = failures + 1;
        if (measured == 0 || latency > worst)
          worst = latency;
        measured = measured + 1;
      end
    end

    if (measured > 0)
      $display("FIGURE sinr_latency_cycles %0d", worst);
    if (table_writes == 0)
      $display("no SINR table write seen");
    if (stray_writes > 0)
      $display("%0d table writes belong to no set", stray_writes);
    if (unknown_enables > 0)
      $display("table write enable unknown in %0d cycles", unknown_enables);

    if (failures > 0 || table_writes == 0 || stray_writes > 0 || unknown_enables > 0) begin
      $display("SINR LATENCY FAIL: %0d of %0d sets late or incomplete against %0d cycles", failures, SETS, deadline);
      $fatal(1, "SINR latency check failed");
    end
    $display("SINR LATENCY PASS: %0d sets, worst %0d cycles against %0d, %0d table writes",
             SETS, worst, deadline, table_writes);
    $finish;
  end

endmodule
