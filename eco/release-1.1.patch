Release 1.1: the control reset asserted one ctl_clk edge after ctl_rst_n falls, the bench
scenarios of AXI4-Lite requests held across the fall, and the constraint comments. make
eco-source applies it to a copy of rtl/, tb/ and flow/constraints/.

diff --git a/flow/constraints/walnut_llr.sdc b/flow/constraints/walnut_llr.sdc
index 4350aa6..33bba36 100644
--- a/flow/constraints/walnut_llr.sdc
+++ b/flow/constraints/walnut_llr.sdc
@@ -136,13 +136,14 @@ set_output_delay {*}$clk_reference -min 0.0 [get_ports {scan_out[*]}]
 # Resets
 set reset_ports [get_ports {rst_n ctl_rst_n trst_n}]
 # In func and mbist, rst_n and ctl_rst_n reach only the first flops of their two-flop reset
-# synchronizers and the synchronizers' test-mode bypass gates, ctl_rst_n also the five AXI4-Lite
-# handshake outputs (below), and trst_n the TAP flops' asynchronous clears and sets (80 flop
-# endpoints a mode on the r26-final database). In shift and capture (test_mode 1) the
-# synchronizers are bypassed, and rst_n and ctl_rst_n also reach the synchronous reset logic in
-# front of 1,262 flops and a clock gate (1,341 endpoints a mode). We bound each path to one core
-# period, which is also the least time the tester leaves between a reset pin's change and the
-# next clk edge.
+# synchronizers and the synchronizers' test-mode bypass gates, ctl_rst_n also the flop that
+# samples it for the control reset's assertion and the five AXI4-Lite handshake outputs (below),
+# and trst_n the TAP flops' asynchronous clears and sets (80 flop endpoints a mode on the
+# r26-final database, and one more for the sample flop of release 1.1). In shift and capture
+# (test_mode 1) the synchronizers are bypassed, and rst_n and ctl_rst_n also reach the
+# synchronous reset logic in front of 1,262 flops and a clock gate (1,341 endpoints a mode). We
+# bound each path to one core period, which is also the least time the tester leaves between a
+# reset pin's change and the next clk edge.
 set_max_delay 889.0 -ignore_clock_latency -from $reset_ports
 # No clock launches the reset pins. In func and mbist they are asynchronous to every clock and
 # enter through synchronizers or clear the TAP flops. In shift and capture the tester holds
@@ -151,9 +152,9 @@ set_max_delay 889.0 -ignore_clock_latency -from $reset_ports
 # edge samples them while they change: they have no hold check in any mode.
 set_false_path -hold -from $reset_ports
 # ctl_rst_n also holds the five AXI4-Lite handshake outputs low through an AND gate each, from
-# its fall until the synchronized reset has cleared their flops. The fall is asynchronous to every
-# clock, and the chip's AXI4-Lite master is reset by the same pin. In func and mbist the flops are
-# still held at 0 by the synchronized reset at the release, so the outputs do not change (the
+# its fall until the control reset has cleared their flops. The fall is asynchronous to every
+# clock and takes the outputs low ahead of any edge. In func and mbist the flops are still held
+# at 0 by the synchronized reset at the release, so the outputs do not change (the
 # testbench checks them low up to edge 3 after every release). In shift and capture the tester
 # changes the pin only with the clocks stopped. These paths have no timing check: the bound of
 # one core period that the other reset paths get would leave them nothing after the output
diff --git a/rtl/rst_sync.sv b/rtl/rst_sync.sv
index 26bc632..492b52f 100644
--- a/rtl/rst_sync.sv
+++ b/rtl/rst_sync.sv
@@ -1,5 +1,7 @@
 // Reset synchronizer, bypassed by the pin in test mode
-module rst_sync (
+module rst_sync #(
+  parameter bit ASSERT_AT_FIRST_EDGE = 1'b0
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
@@ -7,6 +9,8 @@ module rst_sync (
 );
 
   logic rst_n_synced;
+  logic rst_n_sampled;
+  logic assert_now;
 
   // plain flops so that they can join the scan chains
   sync_2ff u_sync (
@@ -15,6 +19,15 @@ module rst_sync (
     .q   (rst_n_synced)
   );
 
-  assign rst = test_mode ? !rst_n : !rst_n_synced;
+  // With ASSERT_AT_FIRST_EDGE a flop of its own takes the pin at the first edge after the fall,
+  // and the reset is asserted from it, one edge ahead of the synchronizer. Only the reset logic
+  // reads it, a whole clock period later, which leaves it that period to settle. The release
+  // still waits for the synchronizer, since the pin is low for longer than the synchronizer takes.
+  always_ff @(posedge clk) begin
+    rst_n_sampled <= rst_n;
+  end
+
+  assign assert_now = ASSERT_AT_FIRST_EDGE && !rst_n_sampled;
+  assign rst = test_mode ? !rst_n : (!rst_n_synced || assert_now);
 
 endmodule
diff --git a/rtl/walnut_llr.sv b/rtl/walnut_llr.sv
index 95b864e..0266bbe 100644
--- a/rtl/walnut_llr.sv
+++ b/rtl/walnut_llr.sv
@@ -192,7 +192,11 @@ module walnut_llr
     .rst       (core_rst)
   );
 
-  rst_sync u_ctl_rst_sync (
+  // The control reset is asserted from the first ctl_clk edge after the pin falls, so that every
+  // control flop is reset at the second and no AXI4-Lite write offered after the fall can act.
+  rst_sync #(
+    .ASSERT_AT_FIRST_EDGE (1'b1)
+  ) u_ctl_rst_sync (
     .clk       (ctl_clk),
     .rst_n     (ctl_rst_n),
     .test_mode (test_mode),
diff --git a/tb/walnut_llr_tb.sv b/tb/walnut_llr_tb.sv
index 600e312..ed2e84a 100644
--- a/tb/walnut_llr_tb.sv
+++ b/tb/walnut_llr_tb.sv
@@ -172,7 +172,9 @@ module walnut_llr_tb;
   logic [31:0] edge_axil_rdata = '0;
   logic [1:0] edge_axil_rresp = '0;
   logic edge_axil_rvalid = 1'b0;
+  logic edge_ctl_rst_n = 1'b0;
   logic [40:0] axil_outputs_before = '0;
+  logic ctl_rst_n_before = 1'b0;
 
   // Stream sources
   wide_beat wgt_queue[$];
@@ -218,6 +220,11 @@ module walnut_llr_tb;
   bit axil_write_waiting = 1'b0;
   bit axil_read_waiting = 1'b0;
   longint axil_output_changes = 0;
+  longint address_handshakes = 0;
+  longint data_handshakes = 0;
+  longint read_handshakes = 0;
+  longint write_responses = 0;
+  longint read_responses = 0;
 
   // Edge sampling and checks
   task automatic sample_ports();
@@ -234,6 +241,7 @@ module walnut_llr_tb;
     edge_axil_rdata = axil_rdata;
     edge_axil_rresp = axil_rresp;
     edge_axil_rvalid = axil_rvalid;
+    edge_ctl_rst_n = ctl_rst_n;
   endtask
 
   function automatic void receive_llr();
@@ -305,10 +313,11 @@ module walnut_llr_tb;
         fail("a stream port offered a transfer while the core was in reset");
     if (activity_logging) activity_log.push_back(edge_smp_tready || edge_wgt_tready || edge_llr_tvalid);
 
-    // AXI4-Lite outputs change only after a divided clock edge
+    // AXI4-Lite outputs change only after a divided clock edge. The reset pin gates the handshake
+    // outputs, so a change of the pin in the second half of a ctl_clk cycle is let through.
     axil_outputs = {edge_axil_awready, edge_axil_wready, edge_axil_bresp, edge_axil_bvalid, edge_axil_arready,
                     edge_axil_rdata, edge_axil_rresp, edge_axil_rvalid};
-    if (cycle % 2 == 0 && cycle > 12) begin
+    if (cycle % 2 == 0 && cycle > 12 && edge_ctl_rst_n === ctl_rst_n_before) begin
       if (axil_outputs !== axil_outputs_before)
         fail($sformatf("AXI4-Lite outputs changed between core edges %0d and %0d, not after a divided clock edge",
                        cycle - 1, cycle));
@@ -316,11 +325,17 @@ module walnut_llr_tb;
       axil_output_changes++;
     end
     axil_outputs_before = axil_outputs;
+    ctl_rst_n_before = edge_ctl_rst_n;
 
-    // Responses only to accepted requests
+    // Responses only to accepted requests, and every handshake counted
     if (cycle % 2 == 0) begin
       if (edge_axil_bvalid && !axil_write_waiting) fail("axil_bvalid without an accepted write");
       if (edge_axil_rvalid && !axil_read_waiting) fail("axil_rvalid without an accepted read");
+      if (axil_awvalid && edge_axil_awready) address_handshakes++;
+      if (axil_wvalid && edge_axil_wready) data_handshakes++;
+      if (axil_arvalid && edge_axil_arready) read_handshakes++;
+      if (edge_axil_bvalid && axil_bready) write_responses++;
+      if (edge_axil_rvalid && axil_rready) read_responses++;
     end
   endfunction
 
@@ -1461,6 +1476,239 @@ module walnut_llr_tb;
     wait_cycles(4);
   endtask
 
+  // Requests held across a control reset
+  task automatic slot_in_flight(input int slot, input bit malformed_set);
+    longint first_beat;
+    wait_drained();
+    model.stage_sets(slot, 0, model.groups_needed(24), 1'b1, 12);
+    if (malformed_set) model.stage_set(slot, 100, 1'b0, 12, SET_EARLY, 2);
+    release_weights();
+    first_beat = smp_released;
+    model.stage_samples(slot, 1, 24, 13);
+    release_samples();
+    wait_weights_sent();
+    wait_samples_accepted(first_beat + 16);
+  endtask
+
+  // The master offers a write and a read in one cycle and, since it is not reset with the pin,
+  // keeps offering whatever the port has not taken. The pin falls fall_lead core periods ahead of
+  // ctl_clk edge fall_edge of the write, counted so that edge 1 takes address and data and edge 2
+  // does the write. A lead below one period puts the fall after the core edge in between. With
+  // header_edge above 0, the held weights start so that the loader takes their header at that
+  // ctl_clk edge after the fall, and the slot opens one core edge later.
+  task automatic access_across_ctl_reset(input logic [11:0] address, input logic [31:0] data,
+                                         input logic [11:0] read_register, input int fall_edge,
+                                         input real fall_lead, input int header_edge,
+                                         output logic [31:0] read_value);
+    longint first_edge;
+    longint release_edge;
+    longint address_edge;
+    longint data_edge;
+    longint read_edge;
+    longint response_edge;
+    longint answer_edge;
+    longint taken_edge;
+    longint header_index;
+    longint header_start;
+    longint counts_before[5];
+    longint responses;
+    longint answers;
+    string placement;
+    string what;
+
+    placement = $sformatf("falling %0.1f core periods before edge %0d", fall_lead, fall_edge);
+    what = $sformatf("write to %h and read of %h held across a control reset %s", address, read_register, placement);
+    counts_before = '{address_handshakes, data_handshakes, read_handshakes, write_responses, read_responses};
+    address_edge = 0;
+    data_edge = 0;
+    read_edge = 0;
+    response_edge = 0;
+    answer_edge = 0;
+    release_edge = 0;
+    header_index = 0;
+    header_start = 0;
+    read_value = 'x;
+
+    align_ctl();
+    first_edge = cycle + 2;
+    axil_awaddr = address;
+    axil_awvalid = 1'b1;
+    axil_wdata = data;
+    axil_wstrb = 4'hF;
+    axil_wvalid = 1'b1;
+    axil_araddr = read_register;
+    axil_arvalid = 1'b1;
+
+    for (int edge_index = 1; edge_index <= fall_edge + 11; edge_index++) begin
+      // Pin low over four ctl_clk edges
+      if (edge_index == fall_edge) begin
+        if (header_edge != 0) begin
+          header_index = wgt_accepted;
+          header_start = cycle + 2 * header_edge - 1;
+          wgt_start_cycle = header_start;
+        end
+        #(((2.0 - fall_lead) * period_ns - drive_ns) * 1ns);
+        ctl_rst_n = 1'b0;
+        ctl_quiet_from = cycle + 1;
+        ctl_quiet_to = NEVER;
+      end
+      next_ctl_cycle();
+
+      if (axil_awvalid && edge_axil_awready) begin
+        address_edge = cycle;
+        axil_awvalid = 1'b0;
+        axil_awaddr = 12'($urandom);
+      end
+      if (axil_wvalid && edge_axil_wready) begin
+        data_edge = cycle;
+        axil_wvalid = 1'b0;
+        axil_wdata = $urandom;
+      end
+      if (axil_arvalid && edge_axil_arready) begin
+        read_edge = cycle;
+        axil_arvalid = 1'b0;
+        axil_araddr = 12'($urandom);
+      end
+      if (edge_axil_bvalid && axil_bready) response_edge = cycle;
+      if (edge_axil_rvalid && axil_rready) begin
+        answer_edge = cycle;
+        read_value = edge_axil_rdata;
+      end
+      axil_write_waiting = address_edge != 0 && data_edge != 0 && response_edge == 0;
+      axil_read_waiting = read_edge != 0 && answer_edge == 0;
+
+      if (edge_index == fall_edge + 3) begin
+        ctl_rst_n = 1'b1;
+        release_edge = cycle;
+        ctl_quiet_to = cycle + 6;
+        model.ctl_reset();
+      end
+    end
+
+    // Responses that the reset dropped are not waited for
+    axil_write_waiting = 1'b0;
+    axil_read_waiting = 1'b0;
+
+    // Each request taken once, and answered unless the reset dropped it. A write taken before the
+    // fall has acted by edge 1 after it, and its response is dropped unless the master took it.
+    taken_edge = (fall_edge == 1) ? release_edge + 8 : first_edge;
+    responses = (fall_edge == 1) ? 1 : 0;
+    answers = (fall_edge == 2) ? 0 : 1;
+    if (address_handshakes - counts_before[0] != 1 || data_handshakes - counts_before[1] != 1 ||
+        read_handshakes - counts_before[2] != 1)
+      fail($sformatf("%s: address, data and read taken %0d, %0d and %0d times, expected once each", what,
+                     address_handshakes - counts_before[0], data_handshakes - counts_before[1],
+                     read_handshakes - counts_before[2]));
+    if (address_edge != taken_edge || data_edge != taken_edge || read_edge != taken_edge)
+      fail($sformatf("%s: address, data and read taken at core edges %0d, %0d and %0d, expected %0d", what,
+                     address_edge, data_edge, read_edge, taken_edge));
+    if (write_responses - counts_before[3] != responses || read_responses - counts_before[4] != answers)
+      fail($sformatf("%s: %0d write responses and %0d read responses, expected %0d and %0d", what,
+                     write_responses - counts_before[3], read_responses - counts_before[4], responses, answers));
+    if (responses != 0 && response_edge != taken_edge + 4)
+      fail($sformatf("%s: write response at core edge %0d, expected %0d", what, response_edge, taken_edge + 4));
+    if (answers != 0 && answer_edge != taken_edge + 2)
+      fail($sformatf("%s: read response at core edge %0d, expected %0d", what, answer_edge, taken_edge + 2));
+    if (header_edge != 0 && (wgt_accepted <= header_index || wgt_accept_cycles[header_index] != header_start + 1))
+      fail($sformatf("bench: held header not taken at core edge %0d", header_start + 1));
+  endtask
+
+  task automatic err_clear_across_ctl_reset(input int fall_edge, input real fall_lead, inout int next_slot);
+    logic [31:0] data;
+    string what;
+    what = $sformatf("ERR_CLEAR held across a control reset falling %0.1f core periods before edge %0d", fall_lead,
+                     fall_edge);
+    slot_in_flight(next_slot, 1'b1);
+    next_slot = (next_slot + 1) % 4;
+    if (model.errors[ERR_WGT_SET] == 0) fail("bench: no malformed set counted before ERR_CLEAR");
+
+    access_across_ctl_reset(REG_ERR_CLEAR, 32'hF, REG_ERR_WGT_SET, fall_edge, fall_lead, 0, data);
+    if (fall_edge != 2 && data !== {16'h0, 16'(model.errors[ERR_WGT_SET])})
+      fail($sformatf("%s: ERR_WGT_SET read with it gives %h, expected %h from before the clear", what, data,
+                     model.errors[ERR_WGT_SET]));
+    model.errors = '{0, 0, 0, 0};
+    check_counters(what);
+  endtask
+
+  task automatic commit_across_ctl_reset(input int fall_edge, input real fall_lead, inout int next_slot);
+    logic [31:0] data;
+    logic [31:0] active;
+    logic [15:0] noise;
+    int header_edge;
+    string what;
+    what = $sformatf("COMMIT held across a control reset falling %0.1f core periods before edge %0d", fall_lead,
+                     fall_edge);
+    commit_settings(model.random_noise(), 4'd1, 2'd1);
+    slot_in_flight(next_slot, 1'b0);
+    next_slot = (next_slot + 1) % 4;
+    active = {16'h0, 8'(model.active_count), 6'h0, 2'(model.active_slot)};
+
+    // Other settings staged
+    noise = model.random_noise();
+    axil_write(REG_NOISE_VAR, {16'h0, noise});
+    axil_write(REG_GROUP_SIZE, 32'h0);
+    axil_write(REG_MODULATION, 32'h3);
+
+    // The next slot's sets are held at the source. With the fall ahead of edge 2 the commit acts at
+    // edge 1 after the fall and is pending until edge 2, so the slot opens between the two and
+    // takes it. In the other cases it opens after edge 2 and takes nothing.
+    header_edge = (fall_edge == 2) ? 1 : 2;
+    if (fall_edge == 2) model.commit(noise, 4'd0, 2'd3);
+    model.stage_sets(next_slot, 0, model.groups_needed(12), 1'b1, 12);
+    wgt_start_cycle = NEVER;
+    release_weights();
+    model.stage_samples(next_slot, 1, 12, 13);
+    release_samples();
+    next_slot = (next_slot + 1) % 4;
+
+    access_across_ctl_reset(REG_COMMIT, 32'h1, REG_ACTIVE, fall_edge, fall_lead, header_edge, data);
+    if (fall_edge != 2 && data !== active)
+      fail($sformatf("%s: ACTIVE read with it gives %h, expected %h", what, data, active));
+
+    // The commit taken after the release copies the staging registers, which the reset cleared
+    if (fall_edge == 1) model.commit(16'h0, 4'd0, 2'd0);
+    check_active(what);
+    axil_expect(REG_COMMIT, 32'hFFFF_FFFF, {31'h0, fall_edge == 1}, what);
+  endtask
+
+  task automatic mbist_start_across_ctl_reset(input int fall_edge, input real fall_lead, inout int next_slot);
+    logic [31:0] data;
+    logic [31:0] status;
+    longint exit_edge;
+    string what;
+    what = $sformatf("MBIST_CTRL held across a control reset falling %0.1f core periods before edge %0d", fall_lead,
+                     fall_edge);
+    slot_in_flight(next_slot, 1'b0);
+    next_slot = (next_slot + 1) % 4;
+    llr_protocol_exempt = 1'b1;
+
+    access_across_ctl_reset(REG_MBIST_CTRL, 32'h1, REG_MBIST_STATUS, fall_edge, fall_lead, 0, data);
+    if (fall_edge != 2 && data !== 32'h0)
+      fail($sformatf("%s: MBIST_STATUS read with it gives %h, expected 0", what, data));
+    axil_read(REG_MBIST_STATUS, status);
+    if (status[3:0] !== 4'b0101)
+      fail($sformatf("%s: MBIST_STATUS reads %h after the release, expected busy with owner AXI4-Lite", what,
+                     status));
+
+    // Stop the run with a core reset to keep this test short. mbist_axil follows a run to its end.
+    core_reset_pulse(4, exit_edge);
+    wait_cycles(8);
+    llr_protocol_exempt = 1'b0;
+    axil_expect(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h0, "MBIST_STATUS after a core reset stopped the run");
+  endtask
+
+  // Falls early in the ctl_clk cycle ahead of edges 1 to 3, then one late ahead of edge 1
+  task automatic held_requests_across_ctl_reset(input int first_slot);
+    int next_slot;
+    next_slot = first_slot;
+    for (int fall_edge = 1; fall_edge <= 3; fall_edge++) err_clear_across_ctl_reset(fall_edge, 1.1, next_slot);
+    err_clear_across_ctl_reset(1, 0.3, next_slot);
+    for (int fall_edge = 1; fall_edge <= 3; fall_edge++) commit_across_ctl_reset(fall_edge, 1.1, next_slot);
+    commit_across_ctl_reset(1, 0.3, next_slot);
+    for (int fall_edge = 1; fall_edge <= 3; fall_edge++) mbist_start_across_ctl_reset(fall_edge, 1.1, next_slot);
+    mbist_start_across_ctl_reset(1, 0.3, next_slot);
+  endtask
+
   task automatic test_ctl_reset();
     logic [15:0] noise_first;
     logic [15:0] noise_second;
@@ -1575,6 +1823,9 @@ module walnut_llr_tb;
     commit_settings(noise_first, 4'd1, 2'd3);
     void'(send_slot(1, 2, 30, 12, 13));
     void'(send_slot(2, 1, 30, 12, 13));
+
+    // Requests that the master keeps offering across the pin's fall, in mid-traffic
+    held_requests_across_ctl_reset(3);
     finish_run();
   endtask
 
