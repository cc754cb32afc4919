// Self-checking top-level testbench of walnut_llr, one scenario per +test=NAME

module walnut_llr_tb;

  import walnut_llr_reference::*;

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
  logic llr_tready = 1'b0;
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
  logic axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_NOISE_VAR = 12'h010;
  localparam logic [11:0] REG_GROUP_SIZE = 12'h014;
  localparam logic [11:0] REG_MODULATION = 12'h018;
  localparam logic [11:0] REG_COMMIT = 12'h01C;
  localparam logic [11:0] REG_ACTIVE = 12'h020;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h030;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h034;
  localparam logic [11:0] REG_ERR_WGT_SET = 12'h040;
  localparam logic [11:0] REG_ERR_CLEAR = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h574C_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A71_0001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam int CASE_WEIGHT_LINES = 32768;
  localparam int CASE_SAMPLE_LINES = 65536;
  localparam int CASE_LLR_LINES = 65536;

  // Run control
  string test_name = "";
  real period_ns = 0.889;
  real drive_ns = 0.2;
  longint cycle = 0;
  longint watchdog_cycles = 20000;
  bit checks_on = 1'b0;

  bit failed = 1'b0;

  // Only the first failure is reported, because the checks of the same edge run on after it
  function automatic void fail(input string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s (core cycle %0d, test %s)", reason, cycle, test_name);
    $finish;
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #(drive_ns * 1ns);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // ctl_clk rises on the even core edges, like the chip's divided clock
  task automatic next_ctl_cycle();
    do next_cycle(); while (cycle % 2 != 0);
  endtask

  // Values at the edge
  logic edge_smp_tready = 1'b0;
  logic edge_wgt_tready = 1'b0;
  logic [127:0] edge_llr_tdata = '0;
  logic edge_llr_tvalid = 1'b0;
  logic edge_llr_tlast = 1'b0;
  logic edge_axil_awready = 1'b0;
  logic edge_axil_wready = 1'b0;
  logic [1:0] edge_axil_bresp = '0;
  logic edge_axil_bvalid = 1'b0;
  logic edge_axil_arready = 1'b0;
  logic [31:0] edge_axil_rdata = '0;
  logic [1:0] edge_axil_rresp = '0;
  logic edge_axil_rvalid = 1'b0;
  logic [40:0] axil_outputs_before = '0;

  // Stream sources
  wide_beat wgt_queue[$];
  bit wgt_pending = 1'b0;
  longint wgt_start_cycle = 0;
  int wgt_gap_percent = 0;
  longint wgt_accepted = 0;
  longint wgt_accept_cycles[$];

  sample_beat smp_queue[$];
  bit smp_pending = 1'b0;
  int smp_gap_percent = 0;
  longint smp_accepted = 0;
  longint smp_released = 0;
  longint smp_accept_cycles[$];
  longint smp_stall_run = 0;
  bit idle_noise = 1'b1;

  // Bench model, which also holds the expected LLR beats
  block_model model = new();

  // LLR sink
  int llr_ready_mode = READY_ALWAYS;
  int llr_ready_percent = 100;
  longint llr_received = 0;
  longint llr_receive_cycles[$];
  int llr_slot_beats = 0;
  int llr_slot_counts[$];
  bit llr_stalled_before = 1'b0;
  logic [128:0] llr_stalled_beat = '0;
  bit llr_protocol_exempt = 1'b0;

  // Beats of a slot that may come out whole or not at all, ahead of the expected ones
  wide_beat optional_llr[$];
  bit optional_started = 1'b0;

  // Quiet windows
  longint core_quiet_from = NEVER;
  longint core_quiet_to = NEVER;
  longint ctl_quiet_from = NEVER;
  longint ctl_quiet_to = NEVER;
  bit activity_logging = 1'b0;
  longint activity_log_start = 0;
  bit activity_log[$];

  // AXI4-Lite bookkeeping
  bit axil_write_waiting = 1'b0;
  bit axil_read_waiting = 1'b0;
  longint axil_output_changes = 0;

  // Edge sampling and checks
  task automatic sample_ports();
    edge_smp_tready = smp_tready;
    edge_wgt_tready = wgt_tready;
    edge_llr_tdata = llr_tdata;
    edge_llr_tvalid = llr_tvalid;
    edge_llr_tlast = llr_tlast;
    edge_axil_awready = axil_awready;
    edge_axil_wready = axil_wready;
    edge_axil_bresp = axil_bresp;
    edge_axil_bvalid = axil_bvalid;
    edge_axil_arready = axil_arready;
    edge_axil_rdata = axil_rdata;
    edge_axil_rresp = axil_rresp;
    edge_axil_rvalid = axil_rvalid;
  endtask

  function automatic void receive_llr();
    wide_beat beat;
    wide_beat expected;
    beat = {edge_llr_tlast, edge_llr_tdata};
    if (optional_llr.size() > 0) begin
      if (beat === optional_llr[0]) begin
        void'(optional_llr.pop_front());
        optional_started = 1'b1;
        llr_received++;
        llr_receive_cycles.push_back(cycle);
        return;
      end
      if (optional_started) fail($sformatf("LLR beat %0d: a slot that may be dropped came out in part", llr_received));
      optional_llr.delete();
    end
    if (model.expected.size() == 0)
      fail($sformatf("unexpected LLR beat %0d: tlast %0d data %h", llr_received, beat[128], beat[127:0]));
    expected = model.expected.pop_front();
    if (beat !== expected)
      fail($sformatf("LLR beat %0d: got tlast %0d data %h, expected tlast %0d data %h",
                     llr_received, beat[128], beat[127:0], expected[128], expected[127:0]));
    llr_received++;
    llr_receive_cycles.push_back(cycle);
    llr_slot_beats++;
    if (beat[128]) begin
      llr_slot_counts.push_back(llr_slot_beats);
      llr_slot_beats = 0;
    end
  endfunction

  function automatic void monitor_edge();
    logic [40:0] axil_outputs;

    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: the run did not end within %0d core cycles", watchdog_cycles));

    // No AXI4-Lite ready or valid while the control domain is in reset, also before checks_on and
    // with unknown start values
    if (cycle >= ctl_quiet_from && cycle <= ctl_quiet_to)
      if (edge_axil_awready !== 1'b0 || edge_axil_wready !== 1'b0 || edge_axil_bvalid !== 1'b0 ||
          edge_axil_arready !== 1'b0 || edge_axil_rvalid !== 1'b0)
        fail($sformatf("AXI4-Lite awready %b wready %b bvalid %b arready %b rvalid %b with the control domain in reset",
                       edge_axil_awready, edge_axil_wready, edge_axil_bvalid, edge_axil_arready, edge_axil_rvalid));

    if (!checks_on) return;

    // Stream handshakes
    if (wgt_tvalid && edge_wgt_tready) begin
      void'(wgt_queue.pop_front());
      wgt_pending = 1'b0;
      wgt_accepted++;
      wgt_accept_cycles.push_back(cycle);
    end

    if (smp_tvalid && edge_smp_tready) begin
      void'(smp_queue.pop_front());
      smp_pending = 1'b0;
      smp_accepted++;
      smp_accept_cycles.push_back(cycle);
      smp_stall_run = 0;
    end else if (smp_tvalid) begin
      smp_stall_run++;
    end else begin
      smp_stall_run = 0;
    end

    // LLR stream
    if (llr_stalled_before && !llr_protocol_exempt)
      if (!edge_llr_tvalid || {edge_llr_tlast, edge_llr_tdata} !== llr_stalled_beat)
        fail("llr_tvalid fell or llr_tdata changed before the beat was taken");
    if (llr_tready && edge_llr_tvalid) receive_llr();
    llr_stalled_before = edge_llr_tvalid && !llr_tready;
    llr_stalled_beat = {edge_llr_tlast, edge_llr_tdata};

    // No transfer while the core is in reset
    if (cycle >= core_quiet_from && cycle <= core_quiet_to)
      if (edge_smp_tready || edge_wgt_tready || edge_llr_tvalid)
        fail("a stream port offered a transfer while the core was in reset");
    if (activity_logging) activity_log.push_back(edge_smp_tready || edge_wgt_tready || edge_llr_tvalid);

    // AXI4-Lite outputs change only after a divided clock edge
    axil_outputs = {edge_axil_awready, edge_axil_wready, edge_axil_bresp, edge_axil_bvalid, edge_axil_arready,
                    edge_axil_rdata, edge_axil_rresp, edge_axil_rvalid};
    if (cycle % 2 == 0 && cycle > 12) begin
      if (axil_outputs !== axil_outputs_before)
        fail($sformatf("AXI4-Lite outputs changed between core edges %0d and %0d, not after a divided clock edge",
                       cycle - 1, cycle));
    end else if (axil_outputs !== axil_outputs_before) begin
      axil_output_changes++;
    end
    axil_outputs_before = axil_outputs;

    // Responses only to accepted requests
    if (cycle % 2 == 0) begin
      if (edge_axil_bvalid && !axil_write_waiting) fail("axil_bvalid without an accepted write");
      if (edge_axil_rvalid && !axil_read_waiting) fail("axil_rvalid without an accepted read");
    end
  endfunction

  // Core clock and divided clock phase
  initial begin : core_clock
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    drive_ns = 0.2 * period_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns * 1ns);
      sample_ports();
      cycle++;
      monitor_edge();
      clk = 1'b1;
      #(high_ns * 1ns);
      clk = 1'b0;
    end
  end

  initial begin : divided_clock_phase
    forever begin
      next_cycle();
      ctl_phase = (cycle % 2 == 0);
    end
  end

  // Stream drivers
  initial begin : weight_source
    forever begin
      next_cycle();
      if (!wgt_pending) begin
        if (checks_on && wgt_queue.size() > 0 && cycle >= wgt_start_cycle &&
            !(wgt_gap_percent > 0 && $urandom_range(0, 99) < wgt_gap_percent)) begin
          {wgt_tlast, wgt_tdata} = wgt_queue[0];
          wgt_tvalid = 1'b1;
          wgt_pending = 1'b1;
        end else begin
          wgt_tvalid = 1'b0;
          if (idle_noise) begin
            wgt_tdata = {$urandom, $urandom, $urandom, $urandom};
            wgt_tlast = 1'($urandom);
          end
        end
      end
    end
  end

  initial begin : sample_source
    forever begin
      next_cycle();
      if (!smp_pending) begin
        if (checks_on && smp_queue.size() > 0 &&
            !(smp_gap_percent > 0 && $urandom_range(0, 99) < smp_gap_percent)) begin
          {smp_tlast, smp_tuser, smp_tdata} = smp_queue[0];
          smp_tvalid = 1'b1;
          smp_pending = 1'b1;
        end else begin
          smp_tvalid = 1'b0;
          if (idle_noise) begin
            smp_tdata = {$urandom, $urandom};
            smp_tuser = 4'($urandom);
            smp_tlast = 1'($urandom);
          end
        end
      end
    end
  end

  initial begin : llr_sink
    forever begin
      next_cycle();
      case (llr_ready_mode)
        READY_RANDOM: llr_tready = ($urandom_range(0, 99) < llr_ready_percent);
        READY_HELD: llr_tready = 1'b0;
        default: llr_tready = 1'b1;
      endcase
    end
  end

  // Stream helpers
  task automatic wait_weights_sent();
    while (wgt_queue.size() > 0) next_cycle();
  endtask

  task automatic wait_samples_accepted(input longint count);
    while (smp_accepted < count) next_cycle();
  endtask

  task automatic wait_sample_stall(input longint count);
    while (smp_stall_run < count) next_cycle();
  endtask

  task automatic wait_drained();
    while (wgt_queue.size() > 0 || smp_queue.size() > 0 || model.expected.size() > 0) next_cycle();
    wait_cycles(64);
  endtask

  function automatic void expect_flush();
    model.expected.delete();
    llr_slot_beats = 0;
  endfunction

  // AXI4-Lite master on the divided clock, one agent per direction
  bit axil_write_request = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  int write_address_delay = 0;
  int write_data_delay = 0;
  logic [3:0] write_strobe = 4'hF;
  longint write_effect_edge = 0;

  bit axil_read_request = 1'b0;
  logic [11:0] read_address = '0;
  int read_delay = 0;
  logic [31:0] read_data = '0;
  longint read_accept_edge = 0;

  task automatic align_ctl();
    if (cycle % 2 != 0) next_cycle();
  endtask

  initial begin : axil_write_agent
    bit address_done;
    bit data_done;
    int step;
    forever begin
      wait (axil_write_request);
      align_ctl();
      address_done = 1'b0;
      data_done = 1'b0;
      step = 0;
      forever begin
        if (!address_done && step >= write_address_delay) begin
          axil_awaddr = write_address;
          axil_awvalid = 1'b1;
        end
        if (!data_done && step >= write_data_delay) begin
          axil_wdata = write_data;
          axil_wstrb = write_strobe;
          axil_wvalid = 1'b1;
        end
        next_ctl_cycle();
        step++;
        if (axil_awvalid && edge_axil_awready) begin
          address_done = 1'b1;
          axil_awvalid = 1'b0;
          axil_awaddr = 12'($urandom);
        end
        if (axil_wvalid && edge_axil_wready) begin
          data_done = 1'b1;
          axil_wvalid = 1'b0;
          axil_wdata = $urandom;
        end
        if (address_done && data_done) break;
        if (step > 400) fail($sformatf("AXI4-Lite write to %h was not accepted", write_address));
      end
      write_effect_edge = cycle;
      axil_write_waiting = 1'b1;
      step = 0;
      do begin
        next_ctl_cycle();
        step++;
        if (step > 400) fail($sformatf("no write response from %h", write_address));
      end while (!edge_axil_bvalid);
      if (edge_axil_bresp != 2'b00) fail($sformatf("write response %0d from %h", edge_axil_bresp, write_address));
      axil_write_waiting = !axil_bready;
      axil_write_request = 1'b0;
    end
  end

  initial begin : axil_read_agent
    int step;
    forever begin
      wait (axil_read_request);
      align_ctl();
      repeat (read_delay) next_ctl_cycle();
      axil_araddr = read_address;
      axil_arvalid = 1'b1;
      step = 0;
      do begin
        next_ctl_cycle();
        step++;
        if (step > 400) fail($sformatf("AXI4-Lite read of %h was not accepted", read_address));
      end while (!edge_axil_arready);
      read_accept_edge = cycle;
      axil_arvalid = 1'b0;
      axil_araddr = 12'($urandom);
      axil_read_waiting = 1'b1;
      step = 0;
      do begin
        next_ctl_cycle();
        step++;
        if (step > 400) fail($sformatf("no read data from %h", read_address));
      end while (!edge_axil_rvalid);
      if (edge_axil_rresp != 2'b00) fail($sformatf("read response %0d from %h", edge_axil_rresp, read_address));
      read_data = edge_axil_rdata;
      axil_read_waiting = !axil_rready;
      axil_read_request = 1'b0;
    end
  end

  task automatic axil_write_timed(input logic [11:0] address, input logic [31:0] data, input int address_delay,
                                  input int data_delay, output longint effect_edge, input logic [3:0] strobe = 4'hF);
    while (axil_write_request) next_cycle();
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    axil_write_request = 1'b1;
    while (axil_write_request) next_cycle();
    effect_edge = write_effect_edge;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    longint effect_edge;
    axil_write_timed(address, data, 0, 0, effect_edge);
  endtask

  task automatic axil_read_timed(input logic [11:0] address, input int delay, output logic [31:0] data,
                                 output longint accept_edge);
    while (axil_read_request) next_cycle();
    read_address = address;
    read_delay = delay;
    axil_read_request = 1'b1;
    while (axil_read_request) next_cycle();
    data = read_data;
    accept_edge = read_accept_edge;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    longint accept_edge;
    axil_read_timed(address, 0, data, accept_edge);
  endtask

  task automatic axil_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // Weight sets held back by a test
  wide_beat late_weights[$];

  function automatic void release_weights();
    wgt_queue = {wgt_queue, model.new_weights};
    model.new_weights.delete();
  endfunction

  function automatic void release_samples();
    smp_released += model.new_samples.size();
    smp_queue = {smp_queue, model.new_samples};
    model.new_samples.delete();
  endfunction

  function automatic void drop_weights();
    wgt_queue.delete();
    wgt_pending = 1'b0;
    wgt_tvalid = 1'b0;
  endfunction

  function automatic void hold_weights_late();
    late_weights = {late_weights, model.new_weights};
    model.new_weights.delete();
  endfunction

  function automatic void release_late_weights();
    wgt_queue = {wgt_queue, late_weights};
    late_weights.delete();
  endfunction

  // Whole slot with every group it needs, giving the stream index of its first sample beat
  function automatic longint send_slot(input int slot, input int symbols, input int res_per_symbol,
                                       input int weight_amplitude, input int sample_amplitude);
    longint first_beat;
    model.stage_sets(slot, 0, model.groups_needed(res_per_symbol), 1'b1, weight_amplitude);
    release_weights();
    first_beat = smp_released;
    model.stage_samples(slot, symbols, res_per_symbol, sample_amplitude);
    release_samples();
    return first_beat;
  endfunction

  // Settings through the commit register
  task automatic commit_settings(input logic [15:0] noise, input logic [3:0] group_size_m1,
                                 input logic [1:0] modulation);
    axil_write(REG_NOISE_VAR, {16'h0, noise});
    axil_write(REG_GROUP_SIZE, {28'h0, group_size_m1});
    axil_write(REG_MODULATION, {30'h0, modulation});
    axil_write(REG_COMMIT, 32'h1);
    model.commit(noise, group_size_m1, modulation);
  endtask

  task automatic check_counters(input string what);
    logic [31:0] data;
    for (int i = 0; i < 4; i++) begin
      axil_read(REG_ERR_WGT_SET + 12'(4 * i), data);
      if (data[15:0] != 16'(model.errors[i]))
        fail($sformatf("%s: error counter %0d reads %0d, expected %0d", what, i, data[15:0], model.errors[i]));
    end
  endtask

  task automatic clear_counters(input logic [3:0] which);
    axil_write(REG_ERR_CLEAR, {28'h0, which});
    for (int i = 0; i < 4; i++) if (which[i]) model.errors[i] = 0;
  endtask

  // Resets
  task automatic core_reset_pulse(input int low_cycles, output longint exit_edge);
    llr_protocol_exempt = 1'b1;
    rst_n = 1'b0;
    core_quiet_from = cycle + 4;
    core_quiet_to = NEVER;
    wait_cycles(low_cycles < 4 ? 4 : low_cycles);
    expect_flush();
    model.core_reset();
    if (cycle % 2 != 0) next_cycle();
    rst_n = 1'b1;
    exit_edge = cycle + 2;
    core_quiet_to = exit_edge + 1;
  endtask

  task automatic ctl_reset_pulse(input int low_ctl_cycles, output longint exit_edge);
    align_ctl();
    ctl_rst_n = 1'b0;
    ctl_quiet_from = cycle + 1;
    ctl_quiet_to = NEVER;
    repeat (low_ctl_cycles < 4 ? 4 : low_ctl_cycles) next_ctl_cycle();
    ctl_rst_n = 1'b1;
    exit_edge = cycle + 4;
    ctl_quiet_to = exit_edge + 2;
    model.ctl_reset();
  endtask

  // TAP agent, tck at 20 ns
  bit tap_request = 1'b0;
  int tap_length = 0;
  logic [127:0] tap_tms_bits = '0;
  logic [127:0] tap_tdi_bits = '0;
  logic [127:0] tap_tdo_bits = '0;

  initial begin : tap_agent
    forever begin
      wait (tap_request);
      for (int i = 0; i < tap_length; i++) begin
        tms = tap_tms_bits[i];
        tdi = tap_tdi_bits[i];
        #(9ns);
        tap_tdo_bits[i] = tdo;
        tck = 1'b1;
        #(5ns);
        if (checks_on && tdo !== tap_tdo_bits[i]) fail("tdo changed after a rising edge of tck");
        #(5ns);
        tck = 1'b0;
        #(1ns);
      end
      tap_request = 1'b0;
    end
  end

  task automatic tap_sequence(input int length, input logic [127:0] tms_bits, input logic [127:0] tdi_bits,
                              output logic [127:0] tdo_bits);
    tap_length = length;
    tap_tms_bits = tms_bits;
    tap_tdi_bits = tdi_bits;
    tap_request = 1'b1;
    while (tap_request) next_cycle();
    tdo_bits = tap_tdo_bits;
  endtask

  task automatic tap_moves(input int length, input logic [127:0] tms_bits);
    logic [127:0] unused;
    tap_sequence(length, tms_bits, '0, unused);
  endtask

  // Test-Logic-Reset by TMS, ending in Run-Test/Idle
  task automatic tap_logic_reset();
    tap_moves(6, 128'b011111);
  endtask

  // Scans from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_scan_ir(input logic [3:0] value, output logic [3:0] captured);
    logic [127:0] tdo_bits;
    tap_sequence(10, 128'b0110000011, {120'h0, value, 4'h0}, tdo_bits);
    if ((tdo_bits & 128'b1100001111) != 0) fail("tdo not 0 outside Shift-IR");
    captured = tdo_bits[7:4];
  endtask

  task automatic tap_scan_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic [127:0] tms_bits;
    logic [127:0] tdo_bits;
    tms_bits = (128'b01 << (length + 3)) | (128'b1 << (length + 2)) | 128'b001;
    tap_sequence(length + 5, tms_bits, {61'h0, value, 3'h0}, tdo_bits);
    if ((tdo_bits & ((128'b11 << (length + 3)) | 128'b111)) != 0) fail("tdo not 0 outside Shift-DR");
    captured = 64'(tdo_bits >> 3);
    if (length < 64) captured &= (64'h1 << length) - 1;
  endtask

  task automatic tap_instruction(input logic [3:0] value);
    logic [3:0] captured;
    tap_scan_ir(value, captured);
    if (captured !== 4'b0001) fail($sformatf("IR capture value %b, expected 0001", captured));
  endtask

  task automatic tap_mbist_status(output logic [16:0] status);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_scan_dr(17, 64'h0, captured);
    status = captured[16:0];
  endtask

  task automatic tap_mbist_start();
    logic [63:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_scan_dr(1, 64'h1, captured);
    if (captured[0] !== 1'b0) fail("MBIST_CTRL data register did not capture 0");
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [63:0] captured;
    tap_scan_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %h, expected %h", what, captured[31:0], IDCODE_VALUE));
  endtask

  // trst_n with tck stopped
  task automatic tap_trst_pulse();
    wait_cycles(30);
    trst_n = 1'b0;
    wait_cycles(60);
    trst_n = 1'b1;
    wait_cycles(30);
  endtask

  task automatic wait_mbist_busy(output logic [31:0] status, output longint accept_edge);
    int polls;
    polls = 0;
    do begin
      axil_read_timed(REG_MBIST_STATUS, 0, status, accept_edge);
      polls++;
      if (polls > 50) fail("MBIST did not report busy after its start");
    end while (!status[0]);
  endtask

  task automatic wait_mbist_done(output logic [31:0] status, output longint last_busy_edge, output longint idle_edge);
    longint accept_edge;
    int polls;
    polls = 0;
    last_busy_edge = 0;
    forever begin
      axil_read_timed(REG_MBIST_STATUS, 4, status, accept_edge);
      idle_edge = accept_edge;
      if (!status[0]) break;
      last_busy_edge = accept_edge;
      polls++;
      if (polls > 2000) fail("MBIST did not finish");
    end
  endtask

  // Stream ports quiet from the first busy read to the last one, less two edges of margin
  function automatic void check_activity_log(input longint from_edge, input longint to_edge);
    for (longint e = from_edge; e <= to_edge - 2; e++)
      if (activity_log[e - activity_log_start])
        fail($sformatf("a stream port was ready or valid at core edge %0d while MBIST was busy", e));
  endfunction

  // Model vectors from tests/cases
  logic [31:0] case_settings[0:5];
  logic [131:0] case_weights[0:CASE_WEIGHT_LINES-1];
  logic [71:0] case_samples[0:CASE_SAMPLE_LINES-1];
  logic [131:0] case_llrs[0:CASE_LLR_LINES-1];
  int case_weight_count = 0;
  int case_sample_count = 0;
  int case_llr_count = 0;
  int case_set_start[$];
  int case_re_start[$];
  int case_slot_weight_start[$];
  int case_slot_sample_start[$];
  int case_slot_numbers[$];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "settings.hex"}) || !file_exists({folder, "wgt.hex"}) ||
        !file_exists({folder, "smp.hex"}) || !file_exists({folder, "llr.hex"}))
      fail($sformatf("model vectors %s are missing", folder));
    $readmemh({folder, "settings.hex"}, case_settings);
    case_weight_count = int'(case_settings[3]);
    case_sample_count = int'(case_settings[4]);
    case_llr_count = int'(case_settings[5]);
    if (case_weight_count <= 0 || case_sample_count <= 0 || case_llr_count <= 0)
      fail($sformatf("model vectors %s are empty", folder));
    if (case_weight_count > CASE_WEIGHT_LINES || case_sample_count > CASE_SAMPLE_LINES ||
        case_llr_count > CASE_LLR_LINES)
      fail($sformatf("model vectors %s are larger than the bench holds", folder));
    $readmemh({folder, "wgt.hex"}, case_weights, 0, case_weight_count - 1);
    $readmemh({folder, "smp.hex"}, case_samples, 0, case_sample_count - 1);
    $readmemh({folder, "llr.hex"}, case_llrs, 0, case_llr_count - 1);
  endfunction

  // Set and RE boundaries by the framing rules, and the slots they form
  function automatic void parse_case();
    int beats;
    bit discarding;
    int previous_slot;
    case_set_start.delete();
    case_re_start.delete();
    case_slot_weight_start.delete();
    case_slot_sample_start.delete();
    case_slot_numbers.delete();

    beats = 0;
    discarding = 1'b0;
    previous_slot = -1;
    for (int i = 0; i < case_weight_count; i++) begin
      if (discarding) begin
        if (case_weights[i][128]) discarding = 1'b0;
        continue;
      end
      if (beats == 0) begin
        case_set_start.push_back(i);
        if (int'(case_weights[i][73:72]) != previous_slot) begin
          case_slot_weight_start.push_back(i);
          case_slot_numbers.push_back(int'(case_weights[i][73:72]));
        end
        previous_slot = int'(case_weights[i][73:72]);
      end
      beats++;
      if (case_weights[i][128] || beats == 9) begin
        if (!case_weights[i][128]) discarding = 1'b1;
        beats = 0;
      end
    end

    beats = 0;
    for (int i = 0; i < case_sample_count; i++) begin
      if (case_samples[i][65:64] != 2'b00) beats = 0;
      if (beats == 0) case_re_start.push_back(i);
      if (case_samples[i][65]) case_slot_sample_start.push_back(i);
      beats++;
      if (beats == 4 || case_samples[i][68]) beats = 0;
    end
    if (case_slot_weight_start.size() != case_slot_sample_start.size())
      fail($sformatf("model vectors hold %0d weight slots but %0d sample slots",
                     case_slot_weight_start.size(), case_slot_sample_start.size()));
  endfunction

  // Renumber the case's slots so that they follow the slot before them
  function automatic void renumber_case(input int first_slot);
    int offset;
    offset = (first_slot - case_slot_numbers[0] + 4) % 4;
    foreach (case_set_start[i]) begin
      int index;
      index = case_set_start[i];
      case_weights[index][73:72] = case_weights[index][73:72] + 2'(offset);
    end
    foreach (case_re_start[i]) begin
      int index;
      index = case_re_start[i];
      case_samples[index][67:66] = case_samples[index][67:66] + 2'(offset);
    end
    foreach (case_slot_numbers[i]) case_slot_numbers[i] = (case_slot_numbers[i] + offset) % 4;
  endfunction

  function automatic int case_slot_weight_end(input int slot_index);
    return slot_index + 1 < case_slot_weight_start.size() ? case_slot_weight_start[slot_index + 1]
                                                          : case_weight_count;
  endfunction

  function automatic int case_slot_sample_end(input int slot_index);
    return slot_index + 1 < case_slot_sample_start.size() ? case_slot_sample_start[slot_index + 1]
                                                          : case_sample_count;
  endfunction

  function automatic wide_beat case_weight_beat(input int index);
    return case_weights[index][128:0];
  endfunction

  function automatic sample_beat case_sample_beat(input int index);
    return case_samples[index][68:0];
  endfunction

  // Run the case through the bench model and compare with the model's own LLRs
  function automatic void check_case_against_model(input string name);
    model.to_expected = 1'b0;
    model.side_out.delete();
    for (int s = 0; s < case_slot_weight_start.size(); s++) begin
      for (int i = case_slot_weight_start[s]; i < case_slot_weight_end(s); i++)
        model.accept_weight_beat(case_weight_beat(i));
      for (int i = case_slot_sample_start[s]; i < case_slot_sample_end(s); i++)
        model.accept_sample_beat(case_sample_beat(i));
    end
    model.to_expected = 1'b1;
    if (model.side_out.size() != case_llr_count)
      fail($sformatf("bench model gives %0d LLR beats for case %s, its llr.hex holds %0d",
                     model.side_out.size(), name, case_llr_count));
    for (int i = 0; i < case_llr_count; i++)
      if (model.side_out[i] !== case_llrs[i][128:0])
        fail($sformatf("bench model and case %s differ at LLR beat %0d: bench %h, llr.hex %h",
                       name, i, model.side_out[i], case_llrs[i][128:0]));
    model.side_out.delete();
  endfunction

  function automatic void expect_case_llrs();
    for (int i = 0; i < case_llr_count; i++) model.expected.push_back(case_llrs[i][128:0]);
  endfunction

  task automatic prepare_case(input string name, inout int next_slot);
    load_case(name);
    parse_case();
    renumber_case(next_slot);
    wait_weights_sent();
    commit_settings(case_settings[0][15:0], case_settings[1][3:0], case_settings[2][1:0]);
    check_case_against_model(name);
    expect_case_llrs();
    next_slot = (case_slot_numbers[case_slot_numbers.size() - 1] + 1) % 4;
  endtask

  task automatic send_case(input string name, inout int next_slot);
    prepare_case(name, next_slot);
    for (int i = 0; i < case_weight_count; i++) wgt_queue.push_back(case_weight_beat(i));
    for (int i = 0; i < case_sample_count; i++) smp_queue.push_back(case_sample_beat(i));
    smp_released += case_sample_count;
  endtask

  // Start-up
  task automatic start_up();
    llr_ready_mode = READY_ALWAYS;
    axil_bready = 1'b1;
    axil_rready = 1'b1;

    // ctl_rst_n is low from time 0, so the AXI4-Lite outputs are held low from the first edge
    ctl_quiet_from = 1;

    // trst_n falls after time 0, because an asynchronous reset that is low from the start has no edge to act on
    next_cycle();
    trst_n = 1'b0;
    wait_cycles(3);
    core_quiet_from = 8;
    core_quiet_to = NEVER;
    checks_on = 1'b1;
    wait_cycles(20);
    align_ctl();
    trst_n = 1'b1;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    core_quiet_to = cycle + 3;
    ctl_quiet_to = cycle + 6;
    model.core_reset();
    wait_cycles(16);
  endtask

  task automatic finish_run();
    wait_drained();
    if (llr_slot_beats != 0) fail($sformatf("%0d LLR beats after the last tlast", llr_slot_beats));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Stream scenarios that end drained, shared by several runs
  function automatic int next_slot_number();
    return model.previous_slot < 0 ? 0 : (model.previous_slot + 1) % 4;
  endfunction

  task automatic start_mbist_run(output longint busy_edge);
    logic [31:0] status;
    llr_protocol_exempt = 1'b1;
    axil_write(REG_MBIST_CTRL, 32'h1);
    wait_mbist_busy(status, busy_edge);
    expect_flush();
    model.core_reset(1'b0);
  endtask

  // A start of slot before the open slot's tlast, after a whole RE and inside a cut RE
  task automatic early_slot_start_slots();
    int slot;
    int frame_errors;
    slot = next_slot_number();
    frame_errors = model.errors[ERR_RE_FRAME];
    model.stage_sets(slot, 0, 1, 1'b1, 12);
    release_weights();
    for (int r = 0; r < 5; r++) model.stage_re(slot, r == 0, r == 0, 4, 1'b0, 13);
    release_samples();
    slot = (slot + 1) % 4;
    model.stage_sets(slot, 0, 1, 1'b1, 12);
    release_weights();
    for (int r = 0; r < 6; r++) model.stage_re(slot, r == 0, r == 0, r == 5 ? $urandom_range(1, 3) : 4, 1'b0, 13);
    release_samples();
    void'(send_slot((slot + 1) % 4, 1, 8, 12, 13));
    wait_drained();
    if (model.errors[ERR_RE_FRAME] != frame_errors + 2) fail("bench: early starts of slot not as planned");
  endtask

  // A start of slot right behind a whole RE, after a pause in which the REs before that one have
  // left the RE buffer. The entry that the zero RE needs is then free when the start of slot comes.
  task automatic early_slot_start_free_entry_slots();
    int slot;
    int frame_errors;
    slot = next_slot_number();
    frame_errors = model.errors[ERR_RE_FRAME];
    model.stage_sets(slot, 0, 1, 1'b1, 12);
    release_weights();
    for (int r = 0; r < 3; r++) model.stage_re(slot, r == 0, r == 0, 4, 1'b0, 13);
    release_samples();
    wait_samples_accepted(smp_released);
    wait_cycles(100);

    void'(send_slot((slot + 1) % 4, 1, 8, 12, 13));
    wait_drained();
    if (model.errors[ERR_RE_FRAME] != frame_errors + 1) fail("bench: early start of slot not as planned");
  endtask

  // A second set for a group right behind the first, or ten cycles later, while REs wait for the
  // group. The first set has no table entry yet, so the waiting REs must get the second set.
  task automatic second_set_slots();
    wide_beat second[$];
    longint first_beat;
    int slot;
    for (int trial = 0; trial < 4; trial++) begin
      slot = next_slot_number();
      model.stage_set(slot, 5, 1'b1, 12, SET_NORMAL, 0);
      release_weights();
      model.stage_set(slot, 0, 1'b0, 12, SET_NORMAL, 0);
      hold_weights_late();
      model.stage_set(slot, 0, 1'b0, 12, trial == 3 ? SET_EARLY : SET_NORMAL, 4);
      second = model.new_weights;
      model.new_weights.delete();
      first_beat = smp_released;
      model.stage_samples(slot, 1, 6, 13);
      release_samples();
      wait_late_trigger(first_beat, 40);
      release_late_weights();
      if (trial % 2 == 1) begin
        wait_weights_sent();
        wait_cycles(10);
      end
      wgt_queue = {wgt_queue, second};
      wait_drained();
    end
  endtask

  // A second set for group 14 of an even slot, taken once the first set is valid. Its last beat is
  // held back until the REs of group 14 stall, so they must wait for it and get the second set.
  task automatic second_set_valid_group_slots();
    wide_beat held_beat;
    longint first_beat;
    int slot;
    int group_res;

    // Slot of buffer 0
    slot = next_slot_number();
    if (slot % 2 != 0) begin
      void'(send_slot(slot, 1, 12, 12, 13));
      slot = (slot + 1) % 4;
    end
    model.stage_sets(slot, 0, 15, 1'b1, 12);
    release_weights();
    group_res = 12 * (model.upcoming_group_size() + 1);
    wait_weights_sent();
    wait_cycles(40);

    model.stage_set(slot, 14, 1'b0, 12, SET_NORMAL, 0);
    held_beat = model.new_weights.pop_back();
    release_weights();
    wait_weights_sent();
    first_beat = smp_released;
    model.stage_samples(slot, 1, 15 * group_res, 13);
    release_samples();

    // The ingress stops within two REs and a beat of group 14.
    while (smp_stall_run < 100 && smp_accepted < smp_released) next_cycle();
    if (smp_accepted > first_beat + (14 * group_res + 2) * 4 + 1)
      fail("the REs of group 14 did not wait for its second set");
    wgt_queue.push_back(held_beat);
    wait_drained();
  endtask

  // The estimator is inside a set at a core reset or the start of an MBIST run, and goes on with
  // the set afterwards. Its beat 3 reads like the header of a first set of another slot.
  function automatic void stage_set_lookalike(input int slot, input int group, input int lookalike_slot);
    logic [127:0] data;
    data = '0;
    for (int k = 0; k < 4; k++) data[16*k +: 16] = model.random_dterm();
    data[70:64] = 7'(group);
    data[73:72] = 2'(slot);
    model.stage_weight_beat({1'b0, data});
    for (int b = 1; b < 9; b++) begin
      data = model.random_wide();
      if (b == 3) begin
        data[74] = 1'b1;
        data[73:72] = 2'(lookalike_slot);
        data[70:64] = 7'd0;
      end
      model.stage_weight_beat({b == 8, data});
    end
  endfunction

  task automatic reset_mid_set_slots(input bit by_mbist);
    logic [31:0] status;
    longint exit_edge;
    longint busy_edge;
    longint last_busy_edge;
    longint idle_edge;
    int cut;
    int slot;
    slot = next_slot_number();
    model.stage_sets(slot, 0, 2, 1'b1, 12);
    stage_set_lookalike(slot, 2, (slot + 2) % 4);
    cut = model.new_weights.size() - 6;
    for (int i = 0; i < cut; i++) wgt_queue.push_back(model.new_weights[i]);
    for (int i = cut; i < model.new_weights.size(); i++) late_weights.push_back(model.new_weights[i]);
    model.new_weights.delete();
    model.stage_samples(slot, 1, 60, 13);
    release_samples();
    wait_weights_sent();
    wait_cycles(20);
    if (by_mbist) start_mbist_run(busy_edge);
    else core_reset_pulse(6, exit_edge);

    // The rest of the cut set, then two slots whose LLRs must come out
    release_late_weights();
    void'(send_slot((slot + 1) % 4, 1, 24, 12, 13));
    void'(send_slot((slot + 2) % 4, 1, 24, 12, 13));
    if (by_mbist) wait_mbist_done(status, last_busy_edge, idle_edge);
    wait_cycles(8);
    llr_protocol_exempt = 1'b0;
    wait_drained();
  endtask

  // The ingress takes the start of slot D before the loader takes D's first set, which waits
  // behind slot C's one-beat set while C's header waits for its buffer. A core reset or the
  // start of an MBIST run then loses D's start. D may be lost, but the next two slots must come out.
  task automatic reset_after_slot_start_slots(input bit by_mbist);
    logic [31:0] status;
    longint exit_edge;
    longint busy_edge;
    longint last_busy_edge;
    longint idle_edge;
    longint d_header;
    longint d_first_beat;
    int offered;
    int slot;
    slot = next_slot_number();
    void'(send_slot(slot, 1, 40, 12, 13));
    void'(send_slot((slot + 1) % 4, 1, 1, 12, 13));
    model.stage_set((slot + 2) % 4, 0, 1'b1, 12, SET_EARLY, 0);
    release_weights();
    model.stage_re((slot + 2) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
    release_samples();
    d_header = wgt_accepted + longint'(wgt_queue.size());
    d_first_beat = smp_released;
    model.to_expected = 1'b0;
    void'(send_slot((slot + 3) % 4, 1, 1, 12, 13));
    model.to_expected = 1'b1;
    optional_llr = model.side_out;
    model.side_out.delete();
    optional_started = 1'b0;

    // Once D's start is taken, or has been offered for eight cycles, while D's first set waits
    offered = 0;
    while (smp_accepted <= d_first_beat && offered < 8) begin
      next_cycle();
      if (smp_accepted == d_first_beat && smp_tvalid) offered++;
    end
    if (wgt_accepted > d_header) fail("bench: slot D's first set was taken before its start of slot was offered");
    if (by_mbist) start_mbist_run(busy_edge);
    else core_reset_pulse(6, exit_edge);

    void'(send_slot(slot, 1, 24, 12, 13));
    void'(send_slot((slot + 1) % 4, 1, 24, 12, 13));
    if (by_mbist) wait_mbist_done(status, last_busy_edge, idle_edge);
    wait_cycles(8);
    llr_protocol_exempt = 1'b0;
    wait_drained();
    optional_llr.delete();
  endtask

  // The ingress takes the starts of two slots, D and E, whose first sets the loader has not taken:
  // C's only set is one beat, and its header waits for A's buffer. rst_n falls once every beat
  // before E's start is taken, so that the ports stop right after E's start. D gives no LLRs, E
  // may, and the next two slots must come out whole.
  task automatic reset_after_two_slot_starts_slots();
    longint exit_edge;
    longint d_header;
    longint e_first_beat;
    int slot;
    slot = next_slot_number();
    void'(send_slot(slot, 1, 40, 12, 13));
    void'(send_slot((slot + 1) % 4, 1, 1, 12, 13));
    model.stage_set((slot + 2) % 4, 0, 1'b1, 12, SET_EARLY, 0);
    release_weights();
    model.stage_re((slot + 2) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
    release_samples();
    d_header = wgt_accepted + longint'(wgt_queue.size());
    model.to_expected = 1'b0;
    void'(send_slot((slot + 3) % 4, 1, 1, 12, 13));
    model.side_out.delete();
    e_first_beat = send_slot(slot, 1, 1, 12, 13);
    model.to_expected = 1'b1;
    optional_llr = model.side_out;
    model.side_out.delete();
    optional_started = 1'b0;

    while (smp_accepted < e_first_beat && wgt_accepted <= d_header) next_cycle();
    if (wgt_accepted > d_header) fail("bench: slot D's first set was taken before E's start of slot was offered");
    core_reset_pulse(6, exit_edge);

    void'(send_slot((slot + 1) % 4, 1, 24, 12, 13));
    void'(send_slot((slot + 2) % 4, 1, 24, 12, 13));
    wait_cycles(8);
    llr_protocol_exempt = 1'b0;
    wait_drained();
    optional_llr.delete();
  endtask

  // A core reset with both streams idle, then a slot with the number of the slot before the reset.
  // Its first set and its start of slot both come after the reset, so it comes out whole.
  task automatic reset_idle_number_reused_slots();
    longint exit_edge;
    int slot;
    slot = next_slot_number();
    void'(send_slot(slot, 1, 8, 12, 13));
    wait_drained();
    core_reset_pulse(6, exit_edge);
    wait_cycles(8);
    llr_protocol_exempt = 1'b0;
    void'(send_slot(slot, 1, 8, 12, 13));
    void'(send_slot((slot + 1) % 4, 1, 8, 12, 13));
    wait_drained();
  endtask

  // Slot C's second set (for group 1, which its one RE does not use) pauses after beat 2, and the
  // ingress takes C's RE and then slot D's start, whose first set comes after C's sets. A core
  // reset loses D's start, and a second core reset or an MBIST run comes before the estimator goes
  // on. D gives no LLRs, and the next two slots must come out whole.
  task automatic reset_twice_before_first_set_slots(input bit by_mbist);
    logic [31:0] status;
    longint exit_edge;
    longint busy_edge;
    longint last_busy_edge;
    longint idle_edge;
    longint d_end;
    int waited;
    int cut;
    int slot;
    slot = next_slot_number();
    model.stage_set(slot, 0, 1'b1, 12, SET_NORMAL, 0);
    model.stage_set(slot, 1, 1'b0, 12, SET_NORMAL, 0);
    cut = model.new_weights.size() - 6;
    for (int i = 0; i < cut; i++) wgt_queue.push_back(model.new_weights[i]);
    for (int i = cut; i < model.new_weights.size(); i++) late_weights.push_back(model.new_weights[i]);
    model.new_weights.delete();
    model.stage_re(slot, 1'b1, 1'b1, 4, 1'b1, 13);
    release_samples();
    model.to_expected = 1'b0;
    model.stage_set((slot + 1) % 4, 0, 1'b1, 12, SET_NORMAL, 0);
    hold_weights_late();
    model.stage_re((slot + 1) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
    release_samples();
    model.to_expected = 1'b1;
    model.side_out.delete();
    d_end = smp_released;

    // D's four beats taken and C's LLRs out, with the estimator inside C's second set
    wait_weights_sent();
    wait_samples_accepted(d_end);
    waited = 0;
    while (model.expected.size() > 0 && waited < 400) begin
      next_cycle();
      waited++;
    end
    core_reset_pulse(6, exit_edge);
    wait_cycles(40);
    if (by_mbist) begin
      start_mbist_run(busy_edge);
      wait_mbist_done(status, last_busy_edge, idle_edge);
    end else begin
      core_reset_pulse(6, exit_edge);
    end

    // The rest of C's second set, D's first set, then two slots
    release_late_weights();
    void'(send_slot((slot + 2) % 4, 1, 24, 12, 13));
    void'(send_slot((slot + 3) % 4, 1, 24, 12, 13));
    wait_cycles(8);
    llr_protocol_exempt = 1'b0;
    wait_drained();
  endtask

  // Four one-RE slots, X1 to X4, each with its start of slot before its first set. A core reset
  // or an MBIST run, in turn, comes while the ingress holds each start, and that slot's first set
  // comes after it, so the loader opens no slot between the resets. X1 to X4 give no LLRs, and the
  // next two slots must come out whole.
  task automatic reset_before_each_first_set_slots(input bit mbist_first);
    logic [31:0] status;
    longint exit_edge;
    longint busy_edge;
    longint last_busy_edge;
    longint idle_edge;
    longint start_beat;
    int waited;
    int slot;
    slot = next_slot_number();
    void'(send_slot(slot, 1, 8, 12, 13));
    for (int k = 1; k <= 4; k++) begin
      // Xk's start of slot once the set before it is taken, and its first set held back
      wait_weights_sent();
      wait_cycles(20);
      model.to_expected = 1'b0;
      model.stage_set((slot + k) % 4, 0, 1'b1, 12, SET_NORMAL, 0);
      hold_weights_late();
      start_beat = smp_released;
      model.stage_re((slot + k) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
      release_samples();
      model.to_expected = 1'b1;
      model.side_out.delete();
      wait_samples_accepted(start_beat + 1);
      waited = 0;
      while (model.expected.size() > 0 && waited < 400) begin
        next_cycle();
        waited++;
      end
      wait_cycles(20);
      if ((k + int'(mbist_first)) % 2 == 0) begin
        start_mbist_run(busy_edge);
        wait_mbist_done(status, last_busy_edge, idle_edge);
      end else begin
        core_reset_pulse(6, exit_edge);
      end
      release_late_weights();
    end

    // Two slots after the last reset
    wait_weights_sent();
    void'(send_slot((slot + 5) % 4, 1, 24, 12, 13));
    void'(send_slot((slot + 6) % 4, 1, 24, 12, 13));
    wait_cycles(8);
    llr_protocol_exempt = 1'b0;
    wait_drained();
  endtask

  // As reset_after_two_slot_starts_slots, where the core reset finds the ingress holding the
  // starts of C, D and E while the loader holds C's header. The next slot, F, comes late: its
  // start of slot once E's first set is taken, and its first set after a second core reset or an
  // MBIST run that finds the ingress holding that start. The next two slots, the first of them
  // numbered as C, must come out whole.
  task automatic reset_after_three_slot_starts_late_slot(input bit by_mbist);
    logic [31:0] status;
    longint exit_edge;
    longint busy_edge;
    longint last_busy_edge;
    longint idle_edge;
    longint d_header;
    longint e_first_beat;
    longint f_first_beat;
    int slot;
    slot = next_slot_number();
    void'(send_slot(slot, 1, 40, 12, 13));
    void'(send_slot((slot + 1) % 4, 1, 1, 12, 13));
    model.stage_set((slot + 2) % 4, 0, 1'b1, 12, SET_EARLY, 0);
    release_weights();
    model.stage_re((slot + 2) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
    release_samples();
    d_header = wgt_accepted + longint'(wgt_queue.size());
    model.to_expected = 1'b0;
    void'(send_slot((slot + 3) % 4, 1, 1, 12, 13));
    model.side_out.delete();
    e_first_beat = send_slot(slot, 1, 1, 12, 13);
    model.to_expected = 1'b1;
    optional_llr = model.side_out;
    model.side_out.delete();
    optional_started = 1'b0;

    while (smp_accepted < e_first_beat && wgt_accepted <= d_header) next_cycle();
    if (wgt_accepted > d_header) fail("bench: slot D's first set was taken before E's start of slot was offered");
    core_reset_pulse(6, exit_edge);

    // F's start of slot once D's and E's sets are taken, then the second reset
    wait_weights_sent();
    wait_cycles(20);
    model.to_expected = 1'b0;
    model.stage_set((slot + 1) % 4, 0, 1'b1, 12, SET_NORMAL, 0);
    hold_weights_late();
    f_first_beat = smp_released;
    model.stage_re((slot + 1) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
    release_samples();
    model.to_expected = 1'b1;
    model.side_out.delete();
    wait_samples_accepted(f_first_beat + 1);
    wait_cycles(20);
    if (by_mbist) begin
      start_mbist_run(busy_edge);
      wait_mbist_done(status, last_busy_edge, idle_edge);
    end else begin
      core_reset_pulse(6, exit_edge);
    end

    // F's first set, then two slots
    release_late_weights();
    void'(send_slot((slot + 2) % 4, 1, 24, 12, 13));
    void'(send_slot((slot + 3) % 4, 1, 24, 12, 13));
    wait_cycles(8);
    llr_protocol_exempt = 1'b0;
    wait_drained();
    optional_llr.delete();
  endtask

  // The loader opens slot P, whose set follows O's, while the ingress is still inside O, and a core
  // reset or an MBIST run comes then. P's start of slot comes after it, and a second reset finds the
  // ingress holding that start. P's first set came before the first reset and does not come again.
  // Then Q, R and S come late, as in reset_before_each_first_set_slots, each with a reset while the
  // ingress holds its start. The next two slots, the first of them numbered as P, must come out
  // whole. Core resets and MBIST runs alternate.
  task automatic reset_ahead_then_late_slots(input bit mbist_first);
    logic [31:0] status;
    longint exit_edge;
    longint busy_edge;
    longint last_busy_edge;
    longint idle_edge;
    longint o_first_beat;
    longint start_beat;
    sample_beat held_samples[$];
    int kind;
    int slot;
    slot = next_slot_number();
    kind = int'(mbist_first);
    o_first_beat = send_slot(slot, 1, 40, 12, 13);
    model.to_expected = 1'b0;
    model.stage_set((slot + 1) % 4, 0, 1'b1, 12, SET_NORMAL, 0);
    release_weights();
    model.stage_re((slot + 1) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
    held_samples = model.new_samples;
    model.new_samples.delete();
    model.to_expected = 1'b1;
    model.side_out.delete();

    // P open in the loader, the ingress inside O
    wait_weights_sent();
    wait_cycles(20);
    if (smp_accepted >= o_first_beat + 40 * 4 - 8)
      fail("bench: the ingress left slot O before the first reset");
    if (kind % 2 == 1) begin
      start_mbist_run(busy_edge);
      wait_mbist_done(status, last_busy_edge, idle_edge);
    end else begin
      core_reset_pulse(6, exit_edge);
    end
    kind++;

    // P's start of slot, then the second reset
    start_beat = smp_released;
    smp_released += held_samples.size();
    smp_queue = {smp_queue, held_samples};
    wait_samples_accepted(start_beat + 1);
    wait_cycles(20);
    if (kind % 2 == 1) begin
      start_mbist_run(busy_edge);
      wait_mbist_done(status, last_busy_edge, idle_edge);
    end else begin
      core_reset_pulse(6, exit_edge);
    end
    kind++;

    for (int k = 2; k <= 4; k++) begin
      // The slot's start of slot once the set before it is taken, and its first set held back
      wait_weights_sent();
      wait_cycles(20);
      model.to_expected = 1'b0;
      model.stage_set((slot + k) % 4, 0, 1'b1, 12, SET_NORMAL, 0);
      hold_weights_late();
      start_beat = smp_released;
      model.stage_re((slot + k) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
      release_samples();
      model.to_expected = 1'b1;
      model.side_out.delete();
      wait_samples_accepted(start_beat + 1);
      wait_cycles(20);
      if (kind % 2 == 1) begin
        start_mbist_run(busy_edge);
        wait_mbist_done(status, last_busy_edge, idle_edge);
      end else begin
        core_reset_pulse(6, exit_edge);
      end
      kind++;
      release_late_weights();
    end

    // Two slots after the last reset, the first numbered as P
    wait_weights_sent();
    void'(send_slot((slot + 5) % 4, 1, 24, 12, 13));
    void'(send_slot((slot + 6) % 4, 1, 24, 12, 13));
    wait_cycles(8);
    llr_protocol_exempt = 1'b0;
    wait_drained();
  endtask

  // As reset_ahead_then_late_slots with the estimator two slots ahead: the loader has opened B and
  // C while the ingress, done with the slot before them, has not taken B's start. After the first
  // reset the ingress holds B's start at a second reset and C's at a third. Then D and E come late,
  // each with a reset while the ingress holds its start. The next slot, F, numbered as B, has its
  // first set ahead of its start of slot. F and the slot after it must come out whole.
  task automatic reset_two_ahead_then_late_slots(input bit mbist_first);
    logic [31:0] status;
    longint exit_edge;
    longint busy_edge;
    longint last_busy_edge;
    longint idle_edge;
    longint b_first_beat;
    longint start_beat;
    sample_beat held_samples[$];
    int kind;
    int slot;
    slot = next_slot_number();
    kind = int'(mbist_first);
    void'(send_slot(slot, 1, 4, 12, 13));
    wait_drained();
    model.to_expected = 1'b0;
    model.stage_set((slot + 1) % 4, 0, 1'b1, 12, SET_NORMAL, 0);
    model.stage_set((slot + 2) % 4, 0, 1'b1, 12, SET_NORMAL, 0);
    release_weights();
    model.stage_re((slot + 1) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
    model.stage_re((slot + 2) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
    held_samples = model.new_samples;
    model.new_samples.delete();
    model.to_expected = 1'b1;
    model.side_out.delete();

    // B and C open in the loader, then the first reset
    wait_weights_sent();
    wait_cycles(20);
    if (kind % 2 == 1) begin
      start_mbist_run(busy_edge);
      wait_mbist_done(status, last_busy_edge, idle_edge);
    end else begin
      core_reset_pulse(6, exit_edge);
    end
    kind++;

    // B's and C's starts of slot, each held at a reset
    b_first_beat = smp_released;
    smp_released += held_samples.size();
    smp_queue = {smp_queue, held_samples};
    for (int k = 0; k < 2; k++) begin
      wait_samples_accepted(b_first_beat + 4 * k + 1);
      wait_cycles(20);
      if (kind % 2 == 1) begin
        start_mbist_run(busy_edge);
        wait_mbist_done(status, last_busy_edge, idle_edge);
      end else begin
        core_reset_pulse(6, exit_edge);
      end
      kind++;
    end

    for (int k = 3; k <= 4; k++) begin
      // The slot's start of slot once the set before it is taken, and its first set held back
      wait_weights_sent();
      wait_cycles(20);
      model.to_expected = 1'b0;
      model.stage_set((slot + k) % 4, 0, 1'b1, 12, SET_NORMAL, 0);
      hold_weights_late();
      start_beat = smp_released;
      model.stage_re((slot + k) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
      release_samples();
      model.to_expected = 1'b1;
      model.side_out.delete();
      wait_samples_accepted(start_beat + 1);
      wait_cycles(20);
      if (kind % 2 == 1) begin
        start_mbist_run(busy_edge);
        wait_mbist_done(status, last_busy_edge, idle_edge);
      end else begin
        core_reset_pulse(6, exit_edge);
      end
      kind++;
      release_late_weights();
    end

    // F, numbered as B, with its sets taken before its samples are sent, then one more slot
    wait_weights_sent();
    model.stage_sets((slot + 5) % 4, 0, model.groups_needed(24), 1'b1, 12);
    release_weights();
    wait_weights_sent();
    model.stage_samples((slot + 5) % 4, 1, 24, 13);
    release_samples();
    void'(send_slot((slot + 6) % 4, 1, 24, 12, 13));
    wait_cycles(8);
    llr_protocol_exempt = 1'b0;
    wait_drained();
  endtask

  // The loader has opened B and C while the ingress, done with the slot before them, has not taken
  // B's start of slot. B's start is offered a given number of cycles after rst_n falls, so that over
  // the offsets the ingress takes it at the port as the reset acts, or holds it without having found
  // B open. Core resets then come while the ingress holds each later start: B's where it came after
  // the reset, C's, and those of the late slots D and E. F, numbered as B, has its first set ahead
  // of its start of slot. F and the slot after it must come out whole.
  task automatic reset_open_slot_start_slots(input int offset);
    longint exit_edge;
    longint b_first_beat;
    longint start_beat;
    sample_beat held_samples[$];
    int slot;
    slot = next_slot_number();
    void'(send_slot(slot, 1, 4, 12, 13));
    wait_drained();
    model.to_expected = 1'b0;
    model.stage_set((slot + 1) % 4, 0, 1'b1, 12, SET_NORMAL, 0);
    model.stage_set((slot + 2) % 4, 0, 1'b1, 12, SET_NORMAL, 0);
    release_weights();
    model.stage_re((slot + 1) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
    model.stage_re((slot + 2) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
    held_samples = model.new_samples;
    model.new_samples.delete();
    model.to_expected = 1'b1;
    model.side_out.delete();

    // B and C open in the loader, then B's start around the edge at which the reset acts
    wait_weights_sent();
    wait_cycles(20);
    b_first_beat = smp_released;
    fork
      core_reset_pulse(6, exit_edge);
      begin
        wait_cycles(offset);
        smp_released += held_samples.size();
        smp_queue = {smp_queue, held_samples};
      end
    join
    wait_cycles(20);
    if (smp_accepted == b_first_beat + 1) core_reset_pulse(6, exit_edge);

    // C's start of slot, then D and E late
    wait_samples_accepted(b_first_beat + 5);
    wait_cycles(20);
    core_reset_pulse(6, exit_edge);
    for (int k = 3; k <= 4; k++) begin
      wait_weights_sent();
      wait_cycles(20);
      model.to_expected = 1'b0;
      model.stage_set((slot + k) % 4, 0, 1'b1, 12, SET_NORMAL, 0);
      hold_weights_late();
      start_beat = smp_released;
      model.stage_re((slot + k) % 4, 1'b1, 1'b1, 4, 1'b1, 13);
      release_samples();
      model.to_expected = 1'b1;
      model.side_out.delete();
      wait_samples_accepted(start_beat + 1);
      wait_cycles(20);
      core_reset_pulse(6, exit_edge);
      release_late_weights();
    end

    // F, numbered as B, with its sets taken before its samples are sent, then one more slot
    wait_weights_sent();
    model.stage_sets((slot + 5) % 4, 0, model.groups_needed(24), 1'b1, 12);
    release_weights();
    wait_weights_sent();
    model.stage_samples((slot + 5) % 4, 1, 24, 13);
    release_samples();
    void'(send_slot((slot + 6) % 4, 1, 24, 12, 13));
    wait_cycles(8);
    llr_protocol_exempt = 1'b0;
    wait_drained();
  endtask

  // power_virus
  task automatic test_power_virus();
    logic [31:0] data;
    int lanes;
    int slots;
    int symbols;
    int res_per_symbol;
    longint slot_first_beat[$];
    longint slot_first_weight[$];
    longint window_start;
    longint window_end;
    longint window_res;
    longint max_gap;
    longint weight_beats;
    longint llr_beats;
    real window_cycles;
    real re_cycles;
    real set_cycles;
    real slowest_set_cycles;
    longint slot_weight_beats;

    idle_noise = 1'b0;
    watchdog_cycles = 20000;
    axil_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    axil_read(REG_CONFIG, data);
    lanes = int'(data[3:0]);
    if (data[15:8] != 8'h80) fail($sformatf("CONFIG groups field %h, expected 80", data[15:8]));
    if (lanes != 2 && lanes != 4) fail($sformatf("CONFIG LANES field %0d", lanes));

    // 256QAM, one PRB groups, all 128 sets per slot
    commit_settings(model.random_noise(), 4'd0, 2'd3);
    symbols = 2;
    res_per_symbol = 100;
    slots = (lanes == 4) ? 10 : 5;
    slot_weight_beats = 128 * 9;
    for (int s = 0; s < slots; s++) begin
      slot_first_weight.push_back(wgt_accepted + wgt_queue.size());
      model.stage_sets(s % 4, 0, 128, 1'b1, 15);
      release_weights();
      slot_first_beat.push_back(smp_released);
      model.stage_samples(s % 4, symbols, res_per_symbol, 15);
      release_samples();
    end
    wait_drained();

    // LLR beats per slot
    if (llr_slot_counts.size() != slots) fail($sformatf("%0d slots ended on the LLR port, expected %0d",
                                                         llr_slot_counts.size(), slots));
    foreach (llr_slot_counts[s])
      if (llr_slot_counts[s] != model.slot_lengths[s])
        fail($sformatf("slot %0d gave %0d LLR beats, expected %0d", s, llr_slot_counts[s], model.slot_lengths[s]));

    // Steady part, from the third slot's first RE to the second last slot's
    window_start = smp_accept_cycles[slot_first_beat[2]];
    window_end = smp_accept_cycles[slot_first_beat[slots - 2]];
    window_res = (slot_first_beat[slots - 2] - slot_first_beat[2]) / 4;
    window_cycles = real'(window_end - window_start);
    re_cycles = window_cycles / real'(window_res);
    max_gap = 0;
    for (longint i = slot_first_beat[2]; i < slot_first_beat[slots - 2]; i++)
      if (smp_accept_cycles[i + 1] - smp_accept_cycles[i] > max_gap)
        max_gap = smp_accept_cycles[i + 1] - smp_accept_cycles[i];
    weight_beats = 0;
    foreach (wgt_accept_cycles[i])
      if (wgt_accept_cycles[i] >= window_start && wgt_accept_cycles[i] < window_end) weight_beats++;
    llr_beats = 0;
    foreach (llr_receive_cycles[i])
      if (llr_receive_cycles[i] >= window_start && llr_receive_cycles[i] < window_end) llr_beats++;

    $display("FIGURE re_cycles %0.3f", re_cycles);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE re_throughput_mps %0.1f", 1000.0 / (re_cycles * period_ns));
    $display("FIGURE steady_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(window_end) * period_ns);

    // Macro access rates, inferred from the port traffic of the steady part
    $display("Access rates per macro and cycle, inferred from port traffic over %0d cycles:", window_end - window_start);
    $display("FIGURE wmem_active_read_rate_inferred %0.3f", 2.0 * real'(window_res) / window_cycles);
    $display("FIGURE wmem_loading_write_rate_inferred %0.3f", 2.0 * real'(weight_beats) / 9.0 / window_cycles);
    $display("FIGURE sinr_table_write_rate_inferred %0.3f", 4.0 * real'(weight_beats) / 9.0 / window_cycles);
    $display("FIGURE sinr_table_read_rate_inferred %0.3f", real'(window_res) / window_cycles);
    $display("FIGURE llr_fifo_write_rate_inferred %0.3f", real'(llr_beats) / window_cycles);
    $display("FIGURE llr_fifo_read_rate_inferred %0.3f", real'(llr_beats) / window_cycles);
    $display("Longest wait between sample beats in the steady part: %0d cycles", max_gap);

    // Nothing stalls
    if (re_cycles > 1.02 * 32.0 / real'(lanes))
      fail($sformatf("sustained %0.3f cycles per RE, more than %0d", re_cycles, 32 / lanes));
    if (max_gap > 24) fail($sformatf("the sample port waited %0d cycles in the steady part", max_gap));
    // Sets of a slot after its first one come at full rate, at most 10 cycles each
    slowest_set_cycles = 0.0;
    for (int s = 1; s < slots; s++) begin
      longint first;
      longint last;
      first = wgt_accept_cycles[slot_first_weight[s] + 1];
      last = wgt_accept_cycles[slot_first_weight[s] + slot_weight_beats - 1];
      set_cycles = real'(last - first) * 9.0 / real'(slot_weight_beats - 2);
      if (set_cycles > slowest_set_cycles) slowest_set_cycles = set_cycles;
    end
    $display("FIGURE set_load_cycles %0.2f", slowest_set_cycles);
    if (slowest_set_cycles > 10.1) fail($sformatf("sets loaded at %0.2f cycles each, more than 10", slowest_set_cycles));
    finish_run();
  endtask

  // modulations
  task automatic test_modulations();
    string names[5];
    int next_slot;
    names = '{"qpsk", "qam16", "qam64", "qam256", "saturate"};
    watchdog_cycles = 60000;
    llr_ready_mode = READY_RANDOM;
    llr_ready_percent = 80;
    wgt_gap_percent = 5;
    smp_gap_percent = 5;
    next_slot = 0;

    // Own random slots of every modulation first, with noise variances of any width. Slot m has
    // one symbol of 24 + m REs, so that the slots end at every RE count modulo four while the next
    // slot's REs, of another modulation, follow close behind.
    for (int modulation = 0; modulation < 4; modulation++) begin
      wait_weights_sent();
      commit_settings(model.any_width(), 4'($urandom_range(0, 2)), 2'(modulation));
      void'(send_slot(next_slot, 1, 24 + modulation, 12, 13));
      next_slot = (next_slot + 1) % 4;
    end

    foreach (names[i]) begin
      send_case(names[i], next_slot);
      $display("case %s: %0d weight beats, %0d sample beats, %0d LLR beats", names[i], case_weight_count,
               case_sample_count, case_llr_count);
      wait_drained();
    end
    check_counters("after the modulation cases");
    finish_run();
  endtask

  // group_limits
  task automatic test_group_limits();
    int oversize_before;
    longint first_beat;
    wide_beat held_beat;
    watchdog_cycles = 80000;
    clear_counters(4'hF);

    // 16 PRB groups across the boundary at subcarrier 192, then a short symbol
    commit_settings(model.random_noise(), 4'd15, 2'd1);
    model.stage_sets(0, 0, 2, 1'b1, 12);
    release_weights();
    for (int r = 0; r < 200; r++) model.stage_re(0, r == 0, r == 0, 4, 1'b0, 13);
    for (int r = 0; r < 20; r++) model.stage_re(0, r == 0, 1'b0, 4, r == 19, 13);
    release_samples();

    // 5 PRB groups
    wait_weights_sent();
    commit_settings(model.random_noise(), 4'd4, 2'd2);
    void'(send_slot(1, 1, 130, 12, 13));

    // 1 PRB groups in buffer 0 reaching group 128 on the last four REs of the symbol, two sets malformed
    wait_weights_sent();
    commit_settings(model.random_noise(), 4'd0, 2'd0);
    model.stage_sets(2, 0, 30, 1'b1, 12);
    model.stage_set(2, 30, 1'b0, 12, SET_EARLY, 6);
    model.stage_sets(2, 31, 79, 1'b0, 12);
    model.stage_set(2, 110, 1'b0, 12, SET_OVERLONG, 2);
    model.stage_sets(2, 111, 17, 1'b0, 12);
    release_weights();
    oversize_before = model.errors[ERR_RE_OVERSIZE];
    for (int r = 0; r < 1540; r++) model.stage_re(2, r == 0, r == 0, 4, 1'b0, 13);
    for (int r = 0; r < 14; r++) model.stage_re(2, r == 0, 1'b0, 4, r == 13, 13);
    release_samples();
    if (model.errors[ERR_RE_OVERSIZE] - oversize_before != 4) fail("bench: oversize slot does not reach group 128");

    // Slot 3 opens buffer 1 while slot 2 has yet to combine its REs of group 67. Its first set is
    // group 67, and the last beat of that set is held back until the set's SINR entry is written.
    wait_weights_sent();
    commit_settings(model.random_noise(), 4'd0, 2'd2);
    model.stage_set(3, 67, 1'b1, 12, SET_NORMAL, 0);
    held_beat = model.new_weights.pop_back();
    release_weights();
    wait_weights_sent();
    wait_cycles(40);
    wgt_queue.push_back(held_beat);

    // Every other group of slot 3 but group 100, with a header alone on group 20 and an overlong set
    model.stage_sets(3, 0, 20, 1'b0, 12);
    model.stage_set(3, 20, 1'b0, 12, SET_EARLY, 0);
    model.stage_sets(3, 21, 46, 1'b0, 12);
    model.stage_sets(3, 68, 32, 1'b0, 12);
    model.stage_set(3, 101, 1'b0, 12, SET_OVERLONG, 4);
    model.stage_sets(3, 102, 26, 1'b0, 12);
    release_weights();
    first_beat = smp_released;
    for (int r = 0; r < 1536; r++) model.stage_re(3, r == 0, r == 0, 4, r == 1535, 13);
    release_samples();

    // The first RE of group 100 waits until slot 0's first set closes slot 3. The ingress takes
    // the beats of two more REs and one beat into its holding register before it stops.
    wait_sample_stall(100);
    if (smp_accepted < first_beat + 1200 * 4 || smp_accepted > first_beat + 1202 * 4 + 1)
      fail($sformatf("slot 3 held at sample beat %0d, expected the first RE of its missing group 100 at beat %0d",
                     smp_accepted - first_beat, 1200 * 4));
    void'(send_slot(0, 1, 20, 12, 13));
    wait_drained();
    check_counters("after the group limit slots");
    finish_run();
  endtask

  // late_groups
  task automatic wait_late_trigger(input longint first_beat, input int stall_cycles);
    int settle;
    settle = 0;
    forever begin
      next_cycle();
      if (smp_accepted >= first_beat + 4) settle++;
      if (stall_cycles == 0 && settle >= 8) break;
      if (smp_accepted >= first_beat + 4 && stall_cycles > 0 && smp_stall_run >= stall_cycles) break;
      if (stall_cycles == 0 && smp_stall_run >= 100) break;
    end
  endtask

  task automatic test_late_groups();
    longint first_beat;
    string name;
    int next_slot;
    int late_count;
    llr_ready_mode = READY_RANDOM;
    llr_ready_percent = 90;

    // Own slots: groups 5 to 7 of each slot come while the slot is combined
    commit_settings(model.random_noise(), 4'd0, 2'd2);
    for (int s = 0; s < 3; s++) begin
      model.stage_sets(s, 0, 5, 1'b1, 12);
      release_weights();
      model.stage_sets(s, 5, 3, 1'b0, 12);
      hold_weights_late();
      first_beat = smp_released;
      model.stage_samples(s, 2, 96, 13);
      release_samples();
      wait_late_trigger(first_beat, s == 1 ? 100 : 0);
      if (s == 1 && smp_accepted >= first_beat + 64 * 4)
        fail("the RE of a late group was not held");
      release_late_weights();
    end
    void'(send_slot(3, 1, 24, 12, 13));
    wait_drained();

    // Model vectors, the last sets of every slot sent late
    name = "qam256";
    next_slot = 0;
    prepare_case(name, next_slot);
    for (int s = 0; s < case_slot_weight_start.size(); s++) begin
      int slot_sets[$];
      int first_late;
      foreach (case_set_start[i])
        if (case_set_start[i] >= case_slot_weight_start[s] && case_set_start[i] < case_slot_weight_end(s))
          slot_sets.push_back(case_set_start[i]);
      late_count = slot_sets.size() / 4 > 0 ? slot_sets.size() / 4 : 1;
      first_late = slot_sets[slot_sets.size() - late_count];
      for (int i = case_slot_weight_start[s]; i < first_late; i++) wgt_queue.push_back(case_weight_beat(i));
      first_beat = smp_released;
      for (int i = case_slot_sample_start[s]; i < case_slot_sample_end(s); i++)
        smp_queue.push_back(case_sample_beat(i));
      smp_released += case_slot_sample_end(s) - case_slot_sample_start[s];
      wait_late_trigger(first_beat, 0);
      for (int i = first_late; i < case_slot_weight_end(s); i++) wgt_queue.push_back(case_weight_beat(i));
    end
    wait_drained();

    // Second sets for a group that REs wait for
    commit_settings(model.random_noise(), 4'd0, 2'd1);
    second_set_slots();
    watchdog_cycles = cycle + 10000;
    second_set_valid_group_slots();
    finish_run();
  endtask

  // core_reset
  task automatic check_settings_kept(input logic [15:0] noise, input logic [3:0] group_size_m1,
                                     input logic [1:0] modulation, input string what);
    axil_expect(REG_NOISE_VAR, 32'hFFFF_FFFF, {16'h0, noise}, what);
    axil_expect(REG_GROUP_SIZE, 32'hFFFF_FFFF, {28'h0, group_size_m1}, what);
    axil_expect(REG_MODULATION, 32'hFFFF_FFFF, {30'h0, modulation}, what);
  endtask

  task automatic check_active(input string what);
    axil_expect(REG_ACTIVE, 32'hFFFF_FFFF, {16'h0, 8'(model.active_count), 6'h0, 2'(model.active_slot)}, what);
  endtask

  task automatic test_core_reset();
    logic [15:0] noise;
    longint first_beat;
    longint exit_edge;
    longint received_before;
    logic [31:0] data;
    longint accept_edge;
    int weights_before;
    int samples_before;
    longint first_weight;
    watchdog_cycles = 30000;
    noise = model.random_noise();
    llr_ready_mode = READY_RANDOM;
    llr_ready_percent = 85;
    commit_settings(noise, 4'd1, 2'd1);

    // Slots 0 to 2, a malformed set so that a counter holds something, reset in the middle of slot 2 (even)
    void'(send_slot(0, 2, 30, 12, 13));
    model.stage_set(0, 50, 1'b0, 12, SET_EARLY, 2);
    release_weights();
    void'(send_slot(1, 2, 30, 12, 13));
    first_beat = send_slot(2, 2, 30, 12, 13);
    wait_weights_sent();
    wait_samples_accepted(first_beat + 40);
    check_counters("before a core reset");
    check_active("ACTIVE before a core reset");
    core_reset_pulse(6, exit_edge);
    weights_before = int'(wgt_accepted);
    samples_before = int'(smp_accepted);

    // Both streams and a register read in the first cycle after the reset ends
    wgt_start_cycle = exit_edge;
    void'(send_slot(3, 2, 30, 12, 13));
    while (cycle < exit_edge - 1) next_cycle();
    fork
      begin
        while (cycle < exit_edge) next_cycle();
        axil_read_timed(REG_NOISE_VAR, 0, data, accept_edge);
        if (data[15:0] != noise) fail("NOISE_VAR changed across a core reset");
      end
      begin
        while (cycle < exit_edge + 1) next_cycle();
        if (!wgt_tvalid || !smp_tvalid) fail("bench: streams not valid in the first cycle after the reset");
      end
    join

    // Beats offered in the first cycle are taken at the fourth edge after the pin rises
    wait_cycles(8);
    if (wgt_accept_cycles[weights_before] != exit_edge + 2 || smp_accept_cycles[samples_before] != exit_edge + 2)
      fail($sformatf("first beats after a core reset taken at edges %0d and %0d, expected %0d",
                     wgt_accept_cycles[weights_before], smp_accept_cycles[samples_before], exit_edge + 2));
    llr_protocol_exempt = 1'b0;
    check_settings_kept(noise, 4'd1, 2'd1, "after a core reset");
    axil_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT after a core reset");
    check_counters("counters after a core reset");
    axil_expect(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h0, "MBIST_STATUS after a core reset");

    // Slots 0 and 1 again, slot 2 only loaded, reset in the middle of slot 1 (odd)
    void'(send_slot(0, 2, 30, 12, 13));
    first_beat = send_slot(1, 2, 30, 12, 13);
    model.stage_sets(2, 0, 3, 1'b1, 12);
    release_weights();
    wait_weights_sent();
    wait_samples_accepted(first_beat + 40);
    core_reset_pulse(5, exit_edge);

    // Late estimator, slot 0's samples come before its sets
    model.stage_sets(0, 0, model.groups_needed(30), 1'b1, 12);
    hold_weights_late();
    first_beat = smp_released;
    model.stage_samples(0, 2, 30, 13);
    release_samples();
    wait_samples_accepted(first_beat);
    received_before = llr_received;
    wait_cycles(200);
    llr_protocol_exempt = 1'b0;
    if (llr_received != received_before) fail("LLRs came out of a slot before its first set arrived");
    if (smp_accepted > first_beat + 8) fail($sformatf("%0d beats of a slot were taken before its first set",
                                                    smp_accepted - first_beat));
    release_late_weights();
    void'(send_slot(1, 2, 30, 12, 13));
    wait_drained();
    check_active("ACTIVE after the first slot following a reset");
    check_settings_kept(noise, 4'd1, 2'd1, "after the second core reset");

    // Reset while the sets of slot 2 stream in, so that weight writes are in flight, and the rest
    // of those sets dropped at the source
    first_weight = wgt_accepted + wgt_queue.size();
    model.stage_sets(2, 0, 12, 1'b1, 12);
    release_weights();
    while (wgt_accepted < first_weight + 4 * 9 + 6) next_cycle();
    core_reset_pulse(4, exit_edge);
    drop_weights();
    wait_cycles(8);
    llr_protocol_exempt = 1'b0;
    void'(send_slot(3, 2, 30, 12, 13));
    void'(send_slot(0, 1, 30, 12, 13));
    wait_drained();
    check_active("ACTIVE after a core reset in the middle of a set");
    check_counters("counters after a core reset in the middle of a set");

    // Reset with the estimator inside a set that it finishes afterwards, and reset after the
    // ingress took a slot's start whose first set the loader had not taken
    reset_mid_set_slots(1'b0);
    reset_after_slot_start_slots(1'b0);

    // Reset after the ingress took the starts of two slots whose first sets the loader had not taken
    watchdog_cycles = cycle + 20000;
    reset_after_two_slot_starts_slots();

    // Reset with both streams idle, and the slot before it numbered as the slot after it
    reset_idle_number_reused_slots();

    // A core reset after the ingress took a slot's start whose first set comes after it, then a
    // second core reset or an MBIST run before that first set
    watchdog_cycles = cycle + 30000;
    reset_twice_before_first_set_slots(1'b0);
    reset_twice_before_first_set_slots(1'b1);

    // A core reset or an MBIST run while the ingress holds each of four slots' starts, before
    // their first sets, with no slot opened between them
    watchdog_cycles = cycle + 40000;
    reset_before_each_first_set_slots(1'b0);
    reset_before_each_first_set_slots(1'b1);

    // A core reset after the ingress took the starts of three slots, the first of them with its
    // header waiting in the loader, then a second reset while it holds a later slot's start
    watchdog_cycles = cycle + 30000;
    reset_after_three_slot_starts_late_slot(1'b0);
    reset_after_three_slot_starts_late_slot(1'b1);

    // A reset while the loader has a slot open ahead of the ingress, a second one while the ingress
    // holds that slot's start, then a reset while it holds each of three late slots' starts
    watchdog_cycles = cycle + 50000;
    reset_ahead_then_late_slots(1'b0);
    reset_ahead_then_late_slots(1'b1);

    // The same with the loader two slots ahead of the ingress at the first reset
    watchdog_cycles = cycle + 50000;
    reset_two_ahead_then_late_slots(1'b0);
    reset_two_ahead_then_late_slots(1'b1);

    // A core reset as the ingress takes, or holds unmatched, the start of a slot that the loader has
    // open but is not its current slot, at seven offsets
    watchdog_cycles = cycle + 40000;
    for (int offset = 0; offset < 7; offset++) reset_open_slot_start_slots(offset);
    finish_run();
  endtask

  // ctl_reset
  task automatic same_cycle_read_write(input logic [11:0] address, input logic [31:0] old_value,
                                       input logic [31:0] new_value, input logic [31:0] mask);
    logic [31:0] data;
    longint write_edge;
    longint read_edge;
    bit coincided;
    logic [31:0] current;
    coincided = 1'b0;
    current = old_value;
    for (int delay = 0; delay < 4 && !coincided; delay++) begin
      logic [31:0] next;
      next = (delay % 2 == 0) ? new_value : old_value;
      align_ctl();
      fork
        axil_write_timed(address, next, 0, 0, write_edge);
        axil_read_timed(address, delay, data, read_edge);
      join
      if (read_edge == write_edge) begin
        coincided = 1'b1;
        if ((data & mask) !== (current & mask))
          fail($sformatf("read in the cycle of a write to %h returned %h, expected the old value %h",
                         address, data, current));
      end else if (read_edge < write_edge) begin
        if ((data & mask) !== (current & mask)) fail("read before a write returned the new value");
      end else if (read_edge >= write_edge + 4) begin
        if ((data & mask) !== (next & mask)) fail("read two cycles after a write returned the old value");
      end
      current = next;
    end
    if (!coincided) $display("NOTE the DUT never accepted a read and a write in one cycle");
    axil_expect(address, mask, current, "after the same-cycle accesses");
    axil_write(address, old_value);
  endtask

  // Capture mode, in which each reset pin acts on its domain at the next edge without the synchronizer
  task automatic test_mode_resets();
    longint release_edge;
    longint accept_edge;
    logic [31:0] data;
    logic [15:0] noise;
    noise = model.random_noise();
    test_mode = 1'b1;
    wait_cycles(4);
    axil_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in test mode");
    check_counters("counters in test mode");
    commit_settings(noise, 4'd3, 2'd1);
    axil_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h1, "COMMIT pending in test mode");

    // Control reset from the pin
    align_ctl();
    ctl_rst_n = 1'b0;
    ctl_quiet_from = cycle + 1;
    ctl_quiet_to = NEVER;
    repeat (4) next_ctl_cycle();
    ctl_rst_n = 1'b1;
    release_edge = cycle;
    ctl_quiet_to = release_edge + 2;
    model.ctl_reset();
    axil_read_timed(REG_NOISE_VAR, 0, data, accept_edge);
    if (data != 32'h0) fail($sformatf("NOISE_VAR reads %h after a control reset in test mode", data));
    if (accept_edge != release_edge + 4)
      fail($sformatf("read offered as the control reset pin rose in test mode taken at edge %0d, expected %0d",
                     accept_edge, release_edge + 4));
    axil_expect(REG_GROUP_SIZE, 32'hFFFF_FFFF, 32'h0, "GROUP_SIZE after a control reset in test mode");
    axil_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT after a control reset in test mode");

    // Core reset from the pin, with the streams idle
    if (!edge_wgt_tready) fail("wgt_tready low with the core idle in test mode");
    llr_protocol_exempt = 1'b1;
    rst_n = 1'b0;
    core_quiet_from = cycle + 2;
    core_quiet_to = NEVER;
    wait_cycles(4);
    expect_flush();
    model.core_reset();
    rst_n = 1'b1;
    core_quiet_to = cycle + 1;
    wait_cycles(4);
    llr_protocol_exempt = 1'b0;
    check_counters("counters after a core reset in test mode");
    check_active("ACTIVE after a core reset in test mode");
    test_mode = 1'b0;
    wait_cycles(4);
  endtask

  task automatic test_ctl_reset();
    logic [15:0] noise_first;
    logic [15:0] noise_second;
    logic [15:0] noise_staged;
    longint first_beat;
    longint exit_edge;
    logic [31:0] data;
    longint accept_edge;
    noise_first = model.random_noise();
    noise_second = model.random_noise();
    noise_staged = model.random_noise();
    llr_ready_mode = READY_RANDOM;
    llr_ready_percent = 85;

    // Identity and unmapped addresses
    axil_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    axil_expect(REG_CONFIG, 32'hFFFF_FFF0, 32'h0000_8000, "CONFIG");
    axil_expect(12'h008, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    axil_expect(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    axil_write(12'h100, 32'hFFFF_FFFF);
    axil_expect(12'h100, 32'hFFFF_FFFF, 32'h0, "unmapped address after a write");
    axil_expect(REG_MBIST_CTRL, 32'hFFFF_FFFF, 32'h0, "write-only MBIST_CTRL");
    axil_expect(REG_ERR_CLEAR, 32'hFFFF_FFFF, 32'h0, "write-only ERR_CLEAR");
    axil_expect(REG_NOISE_VAR, 32'hFFFF_FFFF, 32'h0, "NOISE_VAR reset value");
    axil_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT after reset");

    // Byte strobes and the ignored low address bits
    axil_write(REG_NOISE_VAR + 12'h3, 32'hFFFF_1234);
    axil_expect(REG_NOISE_VAR, 32'hFFFF_FFFF, 32'h0000_1234, "NOISE_VAR through an unaligned address");
    axil_write_timed(REG_NOISE_VAR, 32'h0000_ABCD, 0, 0, accept_edge, 4'b0001);
    axil_expect(REG_NOISE_VAR, 32'hFFFF_FFFF, 32'h0000_12CD, "NOISE_VAR after a low byte write");
    axil_write_timed(REG_NOISE_VAR, 32'h0000_ABCD, 1, 0, accept_edge, 4'b1110);
    axil_expect(REG_NOISE_VAR, 32'hFFFF_FFFF, 32'h0000_ABCD, "NOISE_VAR after a high byte write with data first");
    axil_write_timed(REG_MODULATION, 32'h0000_0003, 0, 2, accept_edge, 4'b0010);
    axil_expect(REG_MODULATION, 32'hFFFF_FFFF, 32'h0, "MODULATION after a write without its byte strobe");

    // Staging alone changes nothing
    commit_settings(noise_first, 4'd0, 2'd2);
    first_beat = send_slot(0, 2, 40, 12, 13);
    wait_weights_sent();
    check_active("ACTIVE after slot 0 opened");
    wait_samples_accepted(first_beat + 80);
    axil_write(REG_NOISE_VAR, {16'h0, noise_staged});
    axil_expect(REG_NOISE_VAR, 32'hFFFF_FFFF, {16'h0, noise_staged}, "NOISE_VAR staging");
    axil_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT without a commit");
    first_beat = send_slot(1, 2, 40, 12, 13);
    wait_weights_sent();
    wait_samples_accepted(first_beat + 80);

    // Commit in the middle of slot 1, taken by slot 2
    axil_write(REG_MODULATION, 32'h1);
    axil_write(REG_GROUP_SIZE, 32'h2);
    axil_write(REG_COMMIT, 32'h1);
    model.commit(noise_staged, 4'd2, 2'd1);
    axil_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h1, "COMMIT pending in mid-slot");
    first_beat = send_slot(2, 2, 40, 12, 13);
    wait_weights_sent();
    wait_cycles(8);
    axil_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT after the slot took it");
    check_active("ACTIVE after the commit");

    // A read and a write to one address in one cycle
    same_cycle_read_write(REG_NOISE_VAR, {16'h0, noise_staged}, {16'h0, noise_second}, 32'h0000_FFFF);

    // Control reset in the middle of slot 2, read in the first cycle after it
    wait_samples_accepted(first_beat + 60);
    ctl_reset_pulse(6, exit_edge);
    while (cycle < exit_edge) next_cycle();
    axil_read_timed(REG_NOISE_VAR, 0, data, accept_edge);
    if (data != 32'h0) fail($sformatf("NOISE_VAR read in the first cycle after a control reset gives %h", data));
    if (accept_edge != exit_edge + 4)
      fail($sformatf("read offered in the first cycle after a control reset taken at edge %0d, expected %0d",
                     accept_edge, exit_edge + 4));
    axil_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a control reset");
    check_active("ACTIVE across a control reset");
    axil_expect(REG_NOISE_VAR, 32'hFFFF_FFFF, 32'h0, "NOISE_VAR after a control reset");
    axil_expect(REG_GROUP_SIZE, 32'hFFFF_FFFF, 32'h0, "GROUP_SIZE after a control reset");
    axil_expect(REG_MODULATION, 32'hFFFF_FFFF, 32'h0, "MODULATION after a control reset");
    axil_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT after a control reset");

    // Slot 3 keeps slot 2's settings
    first_beat = send_slot(3, 2, 40, 12, 13);
    wait_drained();

    // Control reset with a write response and read data left on the port
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    fork
      axil_write(REG_NOISE_VAR, {16'h0, noise_second});
      axil_read(REG_ID, data);
    join
    if (!edge_axil_bvalid || !edge_axil_rvalid)
      fail("bench: no write response or read data held before a control reset");
    ctl_reset_pulse(4, exit_edge);
    axil_write_waiting = 1'b0;
    axil_read_waiting = 1'b0;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    wait_cycles(8);
    axil_expect(REG_NOISE_VAR, 32'hFFFF_FFFF, 32'h0, "NOISE_VAR after a control reset with responses held");
    test_mode_resets();

    // A core reset now takes the committed set, which the control reset returned to zero
    core_reset_pulse(6, exit_edge);
    wait_cycles(8);
    llr_protocol_exempt = 1'b0;
    void'(send_slot(0, 1, 24, 12, 13));
    wait_drained();
    check_active("ACTIVE after the first slot following the core reset");

    // A new commit works as before
    commit_settings(noise_first, 4'd1, 2'd3);
    void'(send_slot(1, 2, 30, 12, 13));
    void'(send_slot(2, 1, 30, 12, 13));
    finish_run();
  endtask

  // tap
  task automatic test_tap();
    logic [127:0] tdo_bits;
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [16:0] status;
    logic [31:0] data;
    logic [3:0] instruction;

    // TAP left in Shift-DR of BYPASS, then trst_n with tck stopped
    tap_logic_reset();
    tap_instruction(IR_BYPASS);
    tap_moves(6, 128'b000001);
    tap_trst_pulse();
    tap_moves(1, 128'b0);
    tap_expect_idcode("after trst_n with tck stopped");

    // Shift-IR within five edges after the release, from Capture-IR
    tap_instruction(IR_BYPASS);
    tap_moves(3, 128'b011);
    tap_trst_pulse();
    tap_sequence(11, 128'b01100000110, {119'h0, IR_MBIST_STATUS, 5'h0}, tdo_bits);
    if (tdo_bits[8:5] !== 4'b0001) fail($sformatf("IR capture %b right after trst_n, expected 0001", tdo_bits[8:5]));
    if ((tdo_bits & 128'b11000011111) != 0) fail("tdo not 0 outside Shift-IR after trst_n");
    tap_scan_dr(17, 64'h0, captured);
    status = captured[16:0];
    if (status[1:0] != 2'b00 || status[3:2] != 2'b00)
      fail($sformatf("MBIST status %h over the TAP before any run", status));
    axil_read(REG_MBIST_STATUS, data);
    if (data[4:0] != status[4:0]) fail("MBIST status differs between the TAP and AXI4-Lite");

    // IDCODE, BYPASS and an unused code
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("IDCODE instruction");
    for (int k = 0; k < 2; k++) begin
      instruction = (k == 0) ? IR_BYPASS : 4'b0110;
      tap_instruction(instruction);
      pattern = {$urandom, $urandom};
      tap_scan_dr(40, pattern, captured);
      if (captured[0] !== 1'b0) fail("BYPASS did not capture 0");
      if (captured[39:1] !== pattern[38:0])
        fail($sformatf("BYPASS is not a one-bit delay under IR %b", instruction));
    end

    // TAP resets in mid-traffic disturb nothing
    llr_ready_mode = READY_RANDOM;
    llr_ready_percent = 80;
    commit_settings(model.random_noise(), 4'd0, 2'd2);
    void'(send_slot(0, 2, 40, 12, 13));
    void'(send_slot(1, 2, 40, 12, 13));
    void'(send_slot(2, 2, 40, 12, 13));
    wait_samples_accepted(100);
    tap_trst_pulse();
    tap_moves(1, 128'b0);
    tap_expect_idcode("IDCODE in mid-traffic");
    tap_instruction(IR_BYPASS);
    tap_logic_reset();
    tap_trst_pulse();
    tap_moves(1, 128'b0);
    tap_mbist_status(status);
    if (status[0]) fail("a TAP reset started MBIST");
    wait_drained();
    axil_expect(REG_MBIST_STATUS, 32'h3, 32'h0, "MBIST status after TAP resets");
    check_counters("after TAP resets");
    finish_run();
  endtask

  // fifo_full
  task automatic test_fifo_full();
    longint accepted_before;
    llr_ready_mode = READY_HELD;

    // Slot 0 fills the FIFO, slot 1 is open behind it
    commit_settings(model.random_noise(), 4'd0, 2'd3);
    void'(send_slot(0, 1, 180, 12, 13));
    void'(send_slot(1, 1, 24, 12, 13));
    wait_weights_sent();
    wait_sample_stall(200);

    // Slot 2's first set, with a new modulation, waits for slot 0's buffer
    commit_settings(model.random_noise(), 4'd1, 2'd0);
    accepted_before = wgt_accepted;
    void'(send_slot(2, 1, 30, 12, 13));
    wait_cycles(300);
    if (wgt_accepted - accepted_before > 1)
      fail($sformatf("%0d beats of slot 2's sets taken while slot 0 still held its buffer",
                     wgt_accepted - accepted_before));
    if (!edge_llr_tvalid) fail("llr_tvalid low with a full FIFO");
    axil_expect(REG_COMMIT, 32'h1, 32'h1, "COMMIT pending while slot 2 waits");

    // Drain
    llr_ready_mode = READY_RANDOM;
    llr_ready_percent = 60;
    wait_drained();
    axil_expect(REG_COMMIT, 32'h1, 32'h0, "COMMIT after slot 2 took it");
    axil_expect(REG_ACTIVE, 32'h3, 32'h2, "ACTIVE after slot 2");
    finish_run();
  endtask

  // framing
  task automatic test_framing();
    longint first_beat;
    llr_ready_mode = READY_RANDOM;
    llr_ready_percent = 80;
    clear_counters(4'hF);
    commit_settings(model.random_noise(), 4'd0, 2'd1);

    // Sets ending early, one with tlast on beat 0, and an overlong one with junk up to tlast
    model.stage_set(0, 0, 1'b1, 12, SET_NORMAL, 0);
    model.stage_set(0, 1, 1'b0, 12, SET_EARLY, 4);
    model.stage_set(0, 2, 1'b0, 12, SET_NORMAL, 0);
    model.stage_set(0, 3, 1'b0, 12, SET_OVERLONG, 3);
    model.stage_set(0, 4, 1'b0, 12, SET_NORMAL, 0);
    model.stage_set(0, 5, 1'b0, 12, SET_EARLY, 0);
    release_weights();

    // A short RE before a start of symbol, a long one, and a short last RE
    for (int r = 0; r < 60; r++) model.stage_re(0, r == 0, r == 0, r == 59 ? 2 : 4, 1'b0, 13);
    for (int r = 0; r < 59; r++) model.stage_re(0, r == 0, 1'b0, r == 57 ? 6 : 4, 1'b0, 13);
    model.stage_re(0, 1'b0, 1'b0, 3, 1'b1, 13);
    release_samples();

    // Slot 1 misses group 2, which slot 2's opening closes
    model.stage_sets(1, 0, 2, 1'b1, 12);
    model.stage_set(1, 3, 1'b0, 12, SET_NORMAL, 0);
    release_weights();
    first_beat = smp_released;
    model.stage_samples(1, 1, 44, 13);
    release_samples();
    model.stage_sets(2, 0, 2, 1'b1, 12);
    hold_weights_late();
    model.stage_samples(2, 1, 20, 13);
    release_samples();
    wait_samples_accepted(first_beat + 4);
    wait_sample_stall(100);
    if (smp_accepted >= first_beat + 28 * 4) fail("an RE of a missing group was not held");
    release_late_weights();
    wait_drained();
    if (model.errors[ERR_WGT_SET] != 3 || model.errors[ERR_RE_FRAME] < 2 || model.errors[ERR_RE_BADGROUP] == 0)
      fail("bench: framing errors not as planned");
    check_counters("after framing errors");
    $display("framing: %0d malformed sets, %0d malformed REs, %0d REs of bad groups", model.errors[0],
             model.errors[1], model.errors[2]);

    // Starts of slot before the open slot's tlast
    early_slot_start_slots();
    check_counters("after early starts of slot");
    early_slot_start_free_entry_slots();
    check_counters("after an early start of slot on a free entry");
    finish_run();
  endtask

  // mbist_axil and mbist_tap
  task automatic test_mbist(input bit from_tap);
    logic [15:0] noise;
    logic [31:0] status;
    logic [16:0] tap_status;
    longint first_beat;
    longint start_edge;
    longint busy_edge;
    longint last_busy_edge;
    longint idle_edge;
    int saved_errors[4];
    watchdog_cycles = 25000;
    noise = model.random_noise();
    llr_ready_mode = READY_RANDOM;
    llr_ready_percent = 85;
    clear_counters(4'hF);
    commit_settings(noise, 4'd0, 2'd1);
    tap_logic_reset();

    // Slot 0 with a bad group so that the counters hold something, slot 1 in flight
    model.stage_set(0, 0, 1'b1, 12, SET_NORMAL, 0);
    model.stage_set(0, 1, 1'b0, 12, SET_EARLY, 5);
    model.stage_set(0, 2, 1'b0, 12, SET_NORMAL, 0);
    release_weights();
    model.stage_samples(0, 2, 30, 13);
    release_samples();
    first_beat = send_slot(1, 2, 30, 12, 13);
    wait_weights_sent();
    wait_samples_accepted(first_beat + 80);
    saved_errors = model.errors;
    check_counters("before MBIST");

    // Start in mid-slot
    activity_logging = 1'b1;
    activity_log_start = cycle + 1;
    activity_log.delete();
    llr_protocol_exempt = 1'b1;
    if (from_tap) begin
      tap_mbist_start();
      start_edge = cycle;
    end else begin
      axil_write_timed(REG_MBIST_CTRL, 32'h1, 0, 0, start_edge);
    end
    wait_mbist_busy(status, busy_edge);
    if (status[3:2] != (from_tap ? 2'd2 : 2'd1)) fail($sformatf("MBIST owner %0d", status[3:2]));
    expect_flush();
    model.core_reset(1'b0);

    // Traffic resumes at slot 2, whose first beat waits at the ports during the run
    void'(send_slot(2, 2, 30, 12, 13));
    void'(send_slot(3, 2, 30, 12, 13));

    // The other owner sees busy and cannot start
    if (from_tap) begin
      axil_write(REG_MBIST_CTRL, 32'h1);
      axil_read(REG_MBIST_STATUS, status);
      if (!status[0] || status[3:2] != 2'd2) fail($sformatf("AXI4-Lite reads MBIST status %h during a TAP run", status));
      tap_trst_pulse();
      tap_moves(1, 128'b0);
      axil_read(REG_MBIST_STATUS, status);
      if (!status[0]) fail("a TAP reset stopped MBIST");
    end else begin
      tap_logic_reset();
      tap_mbist_status(tap_status);
      if (!tap_status[0] || tap_status[3:2] != 2'd1) fail($sformatf("TAP reads MBIST status %h during an AXI4-Lite run", tap_status));
      tap_mbist_start();
      tap_mbist_status(tap_status);
      if (!tap_status[0] || tap_status[3:2] != 2'd1) fail("a TAP start changed the owner of a running MBIST");
      axil_write(REG_MBIST_CTRL, 32'h1);
    end

    wait_mbist_done(status, last_busy_edge, idle_edge);
    if (last_busy_edge == 0) last_busy_edge = busy_edge;
    activity_logging = 1'b0;
    $display("MBIST status %h, busy seen from core edge %0d to %0d, idle at %0d", status, busy_edge, last_busy_edge,
             idle_edge);
    if (status !== 32'h0000_0012) fail($sformatf("MBIST status %h after the run, expected done and pass", status));

    // Both backgrounds run, ten operations per address each, so a run lasts about 5120 core cycles
    if (last_busy_edge - busy_edge < 4900 || idle_edge - start_edge > 5400)
      fail($sformatf("MBIST busy seen for %0d core cycles and idle %0d cycles after the start, expected about 5120",
                     last_busy_edge - busy_edge, idle_edge - start_edge));
    check_activity_log(busy_edge, last_busy_edge);
    if (from_tap) begin
      tap_mbist_status(tap_status);
      if (tap_status !== 17'h00012)
        fail($sformatf("TAP reads MBIST status %h after the run", tap_status));
    end
    wait_cycles(16);
    llr_protocol_exempt = 1'b0;

    // Kept across the run
    check_settings_kept(noise, 4'd0, 2'd1, "after MBIST");
    model.errors = saved_errors;
    check_counters("after MBIST");
    wait_drained();
    check_counters("after traffic resumed");
    check_active("ACTIVE after traffic resumed");

    // A run that starts with the estimator inside a set, or after the ingress took a slot's start
    // whose first set the loader had not taken
    watchdog_cycles = cycle + 20000;
    if (from_tap) reset_after_slot_start_slots(1'b1);
    else reset_mid_set_slots(1'b1);
    finish_run();
  endtask

  // events_phase
  task automatic test_events_phase();
    longint changes_before;
    int set_parity[2];
    int re_parity[2];
    llr_ready_mode = READY_ALWAYS;
    set_parity = '{0, 0};
    re_parity = '{0, 0};
    clear_counters(4'hF);
    check_counters("after ERR_CLEAR");
    commit_settings(model.random_noise(), 4'd0, 2'd0);

    // Malformed one-beat sets, taken on both phases of ctl_clk
    for (int i = 0; i < 24; i++) begin
      wait_cycles(2);
      if (cycle % 2 != i % 2) next_cycle();
      model.stage_set(0, 100 + i, i == 0, 12, SET_EARLY, 0);
      release_weights();
      wait_weights_sent();
      set_parity[wgt_accept_cycles[wgt_accept_cycles.size() - 1] % 2]++;
    end
    model.stage_sets(0, 0, 2, 1'b0, 12);
    model.stage_set(0, 2, 1'b0, 12, SET_EARLY, 3);
    release_weights();

    // One-beat REs, each ended by the next beat's start of symbol
    for (int i = 0; i < 24; i++) begin
      wait_cycles(2);
      if (cycle % 2 != i % 2) next_cycle();
      model.stage_re(0, 1'b1, i == 0, 1, 1'b0, 13);
      release_samples();
      wait_samples_accepted(smp_released);
      if (i > 0) re_parity[smp_accept_cycles[smp_accept_cycles.size() - 1] % 2]++;
    end
    for (int r = 0; r < 36; r++) model.stage_re(0, r == 0, 1'b0, 4, r == 35, 13);
    release_samples();
    wait_drained();
    $display("Malformed sets taken on even and odd edges %0d and %0d, malformed REs ended on them %0d and %0d",
             set_parity[0], set_parity[1], re_parity[0], re_parity[1]);
    // The ingress takes beats on its own RE schedule, so only the sets are placed on a chosen phase
    if (set_parity[0] < 8 || set_parity[1] < 8) fail("bench: set errors did not fall on both phases");
    check_counters("events on both phases");

    // Clear two counters, then the rest
    clear_counters(4'b0101);
    check_counters("after clearing counters 0 and 2");
    model.stage_set(1, 5, 1'b1, 12, SET_EARLY, 2);
    model.stage_sets(1, 0, 1, 1'b0, 12);
    release_weights();
    model.stage_re(1, 1'b1, 1'b1, 2, 1'b0, 13);
    for (int r = 0; r < 12; r++) model.stage_re(1, r == 0, 1'b0, 4, r == 11, 13);
    release_samples();
    wait_drained();
    check_counters("after more events");
    clear_counters(4'hF);
    check_counters("after clearing all counters");

    // Every AXI4-Lite output change so far came after an even core edge
    changes_before = axil_output_changes;
    if (changes_before < 40) fail($sformatf("only %0d AXI4-Lite output changes seen", changes_before));
    $display("AXI4-Lite outputs changed %0d times, each after a divided clock edge", changes_before);
    finish_run();
  endtask

  // Main
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "power_virus";
    start_up();
    case (test_name)
      "power_virus": test_power_virus();
      "modulations": test_modulations();
      "group_limits": test_group_limits();
      "late_groups": test_late_groups();
      "core_reset": test_core_reset();
      "ctl_reset": test_ctl_reset();
      "tap": test_tap();
      "fifo_full": test_fifo_full();
      "framing": test_framing();
      "mbist_axil": test_mbist(1'b0);
      "mbist_tap": test_mbist(1'b1);
      "events_phase": test_events_phase();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
