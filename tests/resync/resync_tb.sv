// Stream resynchronization on a reused slot number, with a second reset while its start waits

`timescale 1ns/1ps

module resync_tb;

  import walnut_llr_reference::*;

  localparam real HIGH_NS = 0.444;
  localparam real LOW_NS = 0.445;
  localparam real DRIVE_NS = 0.2;
  localparam int HOLD_CYCLES = 20;
  localparam int STALL_LIMIT = 2000;
  localparam longint RUN_LIMIT = 40000;

  localparam logic [11:0] REG_NOISE_VAR = 12'h010;
  localparam logic [11:0] REG_GROUP_SIZE = 12'h014;
  localparam logic [11:0] REG_MODULATION = 12'h018;
  localparam logic [11:0] REG_COMMIT = 12'h01C;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h030;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h034;
  localparam logic [11:0] REG_ERR_WGT_SET = 12'h040;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_phase = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic [63:0] smp_tdata = '0;
  logic smp_tvalid = 1'b0;
  logic smp_tready;
  logic smp_tlast = 1'b0;
  logic [3:0] smp_tuser = '0;
  logic [127:0] wgt_tdata = '0;
  logic wgt_tvalid = 1'b0;
  logic wgt_tready;
  logic wgt_tlast = 1'b0;
  logic [127:0] llr_tdata;
  logic llr_tvalid;
  logic llr_tready = 1'b1;
  logic llr_tlast;
  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b1;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b1;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;
  logic [15:0] scan_out;

  walnut_llr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctl_phase    (ctl_phase),
    .ctl_rst_n    (ctl_rst_n),
    .smp_tdata    (smp_tdata),
    .smp_tvalid   (smp_tvalid),
    .smp_tready   (smp_tready),
    .smp_tlast    (smp_tlast),
    .smp_tuser    (smp_tuser),
    .wgt_tdata    (wgt_tdata),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tready   (wgt_tready),
    .wgt_tlast    (wgt_tlast),
    .llr_tdata    (llr_tdata),
    .llr_tvalid   (llr_tvalid),
    .llr_tready   (llr_tready),
    .llr_tlast    (llr_tlast),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // Run state
  string second_reset = "core";
  longint cycle = 0;
  longint last_transfer = 0;

  // Traffic and expected LLRs
  block_model model = new();
  block_model lost = new();
  sample_beat sample_queue[$];
  wide_beat weight_queue[$];
  longint samples_taken = 0;

  // LLR slots in the order they must come out
  int slot_numbers[$];
  int slots_done = 0;
  int slot_beats = 0;

  // AXI4-Lite answers
  bit write_answered = 1'b0;
  bit read_answered = 1'b0;
  logic [1:0] write_response = '0;
  logic [31:0] read_value = '0;

  function automatic void fail(input string reason);
    $display("RESYNC FAIL %s (core cycle %0d, second reset %s)", reason, cycle, second_reset);
    $fatal(1);
  endfunction

  initial begin : core_clock
    forever begin
      #(LOW_NS * 1ns);
      clk = 1'b1;
      #(HIGH_NS * 1ns);
      clk = 1'b0;
    end
  end

  function automatic void receive_llr(input wide_beat beat);
    wide_beat expected;
    if (model.expected.size() == 0)
      fail($sformatf("LLR beat with none expected: tlast %0d data %h", beat[128], beat[127:0]));
    expected = model.expected.pop_front();
    if (beat !== expected)
      fail($sformatf("LLR beat %0d of slot %0d: got tlast %0d data %h, expected tlast %0d data %h", slot_beats,
                     slot_numbers[slots_done], beat[128], beat[127:0], expected[128], expected[127:0]));
    slot_beats++;
    if (beat[128]) begin
      $display("slot %0d: %0d LLR beats, the last at core cycle %0d", slot_numbers[slots_done], slot_beats, cycle);
      slots_done++;
      slot_beats = 0;
    end
  endfunction

  function automatic bit traffic_due();
    return sample_queue.size() > 0 || weight_queue.size() > 0 || model.expected.size() > 0;
  endfunction

  // One core cycle. Handshakes are read on the falling edge, where every output is settled, and
  // the inputs change just after the rising edge. ctl_clk rises on the even core edges.
  task automatic step();
    bit sample_taken;
    bit weight_taken;
    bit llr_taken;
    wide_beat llr_beat;
    bit ctl_edge;
    bit address_taken;
    bit data_taken;
    bit read_address_taken;
    bit response_taken;
    bit read_data_taken;
    logic [1:0] response;
    logic [31:0] read_data;

    @(negedge clk);
    sample_taken = smp_tvalid && smp_tready;
    weight_taken = wgt_tvalid && wgt_tready;
    llr_taken = llr_tvalid && llr_tready;
    llr_beat = {llr_tlast, llr_tdata};
    ctl_edge = (cycle + 1) % 2 == 0;
    address_taken = ctl_edge && axil_awvalid && axil_awready;
    data_taken = ctl_edge && axil_wvalid && axil_wready;
    read_address_taken = ctl_edge && axil_arvalid && axil_arready;
    response_taken = ctl_edge && axil_bvalid && axil_bready;
    read_data_taken = ctl_edge && axil_rvalid && axil_rready;
    response = axil_bresp;
    read_data = axil_rdata;

    @(posedge clk);
    cycle++;
    #(DRIVE_NS * 1ns);
    ctl_phase = cycle % 2 == 0;

    // Streams
    if (sample_taken) begin
      void'(sample_queue.pop_front());
      samples_taken++;
    end
    if (weight_taken) void'(weight_queue.pop_front());
    if (llr_taken) receive_llr(llr_beat);
    if (sample_taken || weight_taken || llr_taken || !traffic_due()) last_transfer = cycle;

    smp_tvalid = sample_queue.size() > 0;
    {smp_tlast, smp_tuser, smp_tdata} = smp_tvalid ? sample_queue[0] : '0;
    wgt_tvalid = weight_queue.size() > 0;
    {wgt_tlast, wgt_tdata} = wgt_tvalid ? weight_queue[0] : '0;

    // AXI4-Lite
    if (address_taken) axil_awvalid = 1'b0;
    if (data_taken) axil_wvalid = 1'b0;
    if (read_address_taken) axil_arvalid = 1'b0;
    if (response_taken) begin
      write_answered = 1'b1;
      write_response = response;
    end
    if (read_data_taken) begin
      read_answered = 1'b1;
      read_value = read_data;
    end

    // Watchdogs
    if (cycle > RUN_LIMIT) fail("the run did not end");
    if (cycle - last_transfer > STALL_LIMIT)
      fail($sformatf("streams stopped at core cycle %0d with %0d sample beats and %0d weight beats unsent, %0d LLR beats due",
                     last_transfer, sample_queue.size(), weight_queue.size(), model.expected.size()));
  endtask

  // AXI4-Lite master on ctl_clk
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    longint start;
    if (cycle % 2 != 0) step();
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    write_answered = 1'b0;
    start = cycle;
    while (!write_answered) begin
      step();
      if (cycle - start > 100) fail($sformatf("no write response from register %h", address));
    end
    if (write_response != 2'b00) fail($sformatf("write response %0d from register %h", write_response, address));
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    longint start;
    if (cycle % 2 != 0) step();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    read_answered = 1'b0;
    start = cycle;
    while (!read_answered) begin
      step();
      if (cycle - start > 100) fail($sformatf("no read data from register %h", address));
    end
    data = read_value;
  endtask

  task automatic commit_settings(input logic [15:0] noise, input logic [1:0] modulation);
    axil_write(REG_NOISE_VAR, {16'h0, noise});
    axil_write(REG_GROUP_SIZE, 32'h0);
    axil_write(REG_MODULATION, {30'h0, modulation});
    axil_write(REG_COMMIT, 32'h1);
    model.commit(noise, 4'd0, modulation);
  endtask

  // Slot of one symbol with settings of its own
  task automatic send_slot(input int slot, input int elements, input logic [1:0] modulation);
    commit_settings(model.random_noise(), modulation);
    model.stage_sets(slot, 0, model.groups_needed(elements), 1'b1, 12);
    weight_queue = {weight_queue, model.new_weights};
    model.new_weights.delete();
    model.stage_samples(slot, 1, elements, 13);
    sample_queue = {sample_queue, model.new_samples};
    model.new_samples.delete();
    slot_numbers.push_back(slot);

    // The next commit must wait until this slot has opened, or the slot could take it instead
    while (weight_queue.size() > 0) step();
  endtask

  task automatic wait_drained();
    while (sample_queue.size() > 0 || weight_queue.size() > 0 || model.expected.size() > 0) step();
    repeat (50) step();
    if (slot_beats != 0) fail($sformatf("%0d LLR beats without llr_tlast", slot_beats));
  endtask

  // Resets
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (6) step();
    rst_n = 1'b1;
    $display("core reset: rst_n low from core cycle %0d to %0d", cycle - 6, cycle);
    repeat (4) step();
    model.core_reset();
  endtask

  task automatic mbist_run();
    logic [31:0] status;
    longint start;
    longint busy_from;
    start = cycle;
    axil_write(REG_MBIST_CTRL, 32'h1);
    do begin
      axil_read(REG_MBIST_STATUS, status);
      if (cycle - start > 200) fail("MBIST did not report busy");
    end while (!status[0]);
    busy_from = cycle;
    do begin
      axil_read(REG_MBIST_STATUS, status);
      if (cycle - start > 8000) fail("MBIST run did not end");
    end while (status[0]);
    if (!status[1] || !status[4]) fail($sformatf("MBIST_STATUS %h after the run", status));
    $display("MBIST run: write from core cycle %0d, busy read at %0d, idle read at %0d", start, busy_from, cycle);
    model.core_reset(1'b0);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      axil_read(REG_ERR_WGT_SET + 12'(4 * i), value);
      if (value[15:0] != 16'(model.errors[i]))
        fail($sformatf("error counter %0d reads %0d, expected %0d", i, value[15:0], model.errors[i]));
    end
  endtask

  initial begin : scenario
    longint start_index;
    longint start_cycle;

    void'($value$plusargs("second=%s", second_reset));
    if (second_reset != "core" && second_reset != "mbist") fail("+second must be core or mbist");

    // Power-up with both resets low together
    step();
    trst_n = 1'b0;
    repeat (20) step();
    if (cycle % 2 != 0) step();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (16) step();

    // Slots 0 to 2 run to their end
    send_slot(0, 20, 2'd0);
    send_slot(1, 24, 2'd1);
    send_slot(2, 18, 2'd2);
    wait_drained();
    $display("slots 0 to 2 drained by core cycle %0d", cycle);

    core_reset();

    // Slot 2 again, its start of slot alone
    lost.stage_sets(2, 0, lost.groups_needed(16), 1'b1, 12);
    lost.stage_samples(2, 1, 16, 13);
    start_index = samples_taken;
    sample_queue.push_back(lost.new_samples.pop_front());
    while (samples_taken == start_index) step();
    start_cycle = cycle;

    // The ingress holds it, since the loader has taken no first set
    repeat (HOLD_CYCLES) begin
      if (smp_tready !== 1'b0) fail("the ingress did not hold slot 2's start of slot");
      step();
    end
    if (smp_tready !== 1'b0) fail("the ingress did not hold slot 2's start of slot");
    $display("slot 2's start of slot taken at core cycle %0d and held up to %0d", start_cycle, cycle);

    if (second_reset == "mbist") mbist_run();
    else core_reset();

    // Slot 2's sets and the rest of its REs, all lost
    weight_queue = {weight_queue, lost.new_weights};
    sample_queue = {sample_queue, lost.new_samples};
    lost.new_weights.delete();
    lost.new_samples.delete();

    // Slots 3 and 0 come out whole
    send_slot(3, 26, 2'd3);
    send_slot(0, 22, 2'd2);
    wait_drained();

    if (slots_done != slot_numbers.size())
      fail($sformatf("%0d slots came out, expected %0d", slots_done, slot_numbers.size()));
    check_counters();
    $display("RESYNC PASS second reset %s: slot 2 lost, slots 3 and 0 whole (core cycle %0d)", second_reset, cycle);
    $finish;
  end

endmodule
