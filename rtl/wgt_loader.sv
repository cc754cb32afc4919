// Weight loader. Beat 0 of a set waits in the port register while the loader decides: a set of
// the current slot goes on at once, and a set of a new slot first closes the previous slot's
// buffer and then waits until its own buffer is released. Weight beats pass through one write
// register per layer, which holds a write for a cycle when it meets a lane read of the same macro.
// A group becomes valid once its last weight is written and the SINR unit has written its entry.
// The port's set framing outlives a core reset and an MBIST run, because the estimator goes on with
// its set through them; only both resets together, as at power-on, clear it.
module wgt_loader
  import walnut_llr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 core_rst,
  input  logic                 ctl_rst,
  input  logic                 scan_en,

  input  logic [127:0]         wgt_tdata,
  input  logic                 wgt_tvalid,
  output logic                 wgt_tready,
  input  logic                 wgt_tlast,

  input  logic [3:0]           lost_slots,
  output logic [3:0]           lost_clear,

  input  logic [15:0]          commit_noise_var,
  input  logic [3:0]           commit_group_size_m1,
  input  logic [1:0]           commit_modulation,
  input  logic                 commit_pending,
  output logic                 commit_take_toggle,
  output logic [1:0]           active_slot,
  output logic [7:0]           active_count,

  output logic                 locked,
  output logic [1:0]           first_slot,
  output logic [1:0]           buffer_open,
  output logic [1:0][1:0]      buffer_slot,
  output logic [1:0][3:0]      buffer_group_size_m1,
  output logic [1:0][1:0]      buffer_modulation,

  input  logic                 lookup_buffer,
  input  logic [6:0]           lookup_group,
  output logic                 lookup_known,
  output logic                 lookup_valid,

  input  logic                 release_valid,
  input  logic                 release_buffer,

  output logic                 sinr_start,
  output logic [63:0]          sinr_dterms,
  output logic [6:0]           sinr_group,
  output logic                 sinr_buffer,
  output logic [15:0]          sinr_noise_var,
  output logic [1:0]           sinr_modulation,
  input  logic                 sinr_done,
  input  logic [6:0]           sinr_done_group,
  input  logic                 sinr_done_buffer,

  input  logic [3:0]           read_layer,
  input  logic                 read_buffer,
  input  logic [7:0]           read_address,
  output logic [3:0][1:0]      wmem_ce,
  output logic [3:0][1:0]      wmem_we,
  output logic [3:0][1:0][7:0] wmem_address,
  output logic [3:0][127:0]    wmem_wdata,

  output logic                 event_set
);

  // port register
  logic         accept;
  logic         beat_clock;
  logic [127:0] beat_data;
  logic         beat_valid;
  logic         beat_last;
  logic [3:0]   beat_index;
  logic         beat_drain;
  logic [3:0]   in_index;
  logic         draining;
  logic         stream_rst;

  // header decision
  logic         header_wait;
  logic [6:0]   header_group;
  logic [1:0]   header_slot;
  logic         header_buffer;
  logic         header_first;
  logic         same_slot;
  logic         current_buffer;
  logic         discard;
  logic         continue_slot;
  logic         open_slot;
  logic         arm_close;
  logic         close_armed;
  logic         close_pending;
  logic [2:0]   close_mark;
  logic         close_buffer;
  logic [1:0]   close_slot;
  logic [2:0]   close_end_distance;
  logic [2:0]   close_done_distance;
  logic         close_previous;
  logic         proceed;
  logic         take_settings;
  logic [1:0]   start_spacing;

  logic [1:0]   current_slot;
  logic         fresh;
  logic         set_discard;
  logic         set_buffer;
  logic [6:0]   set_group;
  logic [2:0]   set_index;
  logic         header_lost;
  logic         target_buffer;

  // numbers of the last two first sets taken at the port, kept through resets
  logic         port_first;
  logic         taken_valid;
  logic [1:0]   taken_slot;
  logic         taken_prev_valid;
  logic [1:0]   taken_prev_slot;
  logic         taken_prev_named;

  // set ends
  logic         weight_beat;
  logic         set_end;
  logic         set_malformed;
  logic         header_malformed;
  logic         malformed_end;
  logic         final_end;
  logic [6:0]   final_group;
  logic         final_buffer;
  logic [2:0]   final_index;

  // SINR pairing, counts of sets started, ended and done
  logic [2:0]   start_count;
  logic [2:0]   end_count;
  logic [2:0]   done_count;
  logic         final_has_entry;
  logic         done_has_weights;

  // sets in flight, by start count, and whether a later header for the group was taken
  logic [7:0]        flight_replaced;
  logic [7:0][6:0]   flight_group;
  logic [7:0]        flight_buffer;

  // group state
  logic [1:0][127:0] group_valid;
  logic [1:0][127:0] group_bad;
  logic [1:0]        closed;

  // settings shadows
  logic [1:0][15:0]    buffer_noise_var;

  // write registers
  logic [3:0]          write_load;
  logic [3:0]          write_pending;
  logic [3:0]          write_now;
  logic                write_final;
  logic [3:0]          write_buffer;
  logic [3:0][7:0]     write_address;
  logic [3:0][127:0]   write_data;

  // port register
  assign accept = wgt_tvalid && wgt_tready;

  // The gate opens on wgt_tready, a flop, and wgt_tvalid selects the new beat behind it, so that
  // no input port reaches a clock gate's enable: the gating check from wgt_tvalid missed setup by
  // 49.7 ps after global route, since the gate is clocked ahead of the registers that the port
  // budget counts from.
  clk_gate u_beat_gate (
    .clk         (clk),
    .enable      (wgt_tready),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (wgt_tvalid) begin
      beat_data <= wgt_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_index <= '0;
      beat_drain <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_last <= wgt_tlast;
        beat_index <= in_index;
        beat_drain <= draining;
      end
    end
  end

  // set framing
  assign stream_rst = core_rst && ctl_rst;

  always_ff @(posedge clk) begin
    if (stream_rst) begin
      in_index <= '0;
      draining <= 1'b0;
    end else begin
      if (accept) begin
        if (draining) begin
          draining <= !wgt_tlast;
        end else if (wgt_tlast || in_index == 4'd8) begin
          in_index <= '0;
          draining <= !wgt_tlast;
        end else begin
          in_index <= in_index + 4'd1;
        end
      end
    end
  end

  // header decision
  assign header_group = beat_data[70:64];
  assign header_slot = beat_data[73:72];
  assign header_buffer = beat_data[72];
  assign header_first = beat_data[74];
  assign current_buffer = current_slot[0];
  assign same_slot = locked && header_slot == current_slot;
  assign target_buffer = continue_slot ? current_buffer : header_buffer;

  // A late set of a slot whose buffer is already released is dropped, so that it cannot mark
  // groups of the next slot in that buffer. After a reset the ingress has lost the samples of the
  // slots whose start of slot it held unmatched, so a first set of such a slot does not lock the
  // loader.
  assign header_lost = lost_slots[header_slot];
  assign discard = locked ? same_slot && !buffer_open[current_buffer] : !header_first || header_lost;
  assign continue_slot = same_slot && buffer_open[current_buffer];
  assign open_slot = !same_slot && !discard && !buffer_open[header_buffer] && (!locked || arm_close || close_armed);
  assign proceed = header_wait && (discard || ((continue_slot || open_slot) && start_spacing == 2'd0));

  // Numbers that leave the ingress's lost-slot mask, one cycle after the event: a first set that
  // the loader discards as lost while unlocked, since that slot's first set has come; and at a
  // reset, the slots whose first set the loader has taken and whose slot has not ended, since
  // those first sets do not come again: the current slot when locked, a first-set header waiting
  // for its decision, a first-set header taken at the port as the reset acts, and the last two
  // first sets taken at the port (below), which a core reset or an MBIST run leaves in place. The
  // earlier of the two is named only where it is the slot just before the later one: where the
  // loader has taken the first sets of the two slots after an open slot, the ingress may hold the
  // start of the slot four after that open one, whose first set is still to come.
  assign port_first = accept && in_index == 4'd0 && !draining && wgt_tdata[74];
  assign taken_prev_named = taken_prev_valid && taken_prev_slot == taken_slot - 2'd1;

  // A number is kept from the first set's header at the port, whether the loader then opens,
  // continues or discards that slot, until two later first sets have come or the slot's buffer
  // is released, after which a start of slot with that number belongs to a later slot. Only both
  // resets together, as at power-on, clear the numbers.
  always_ff @(posedge clk) begin
    if (stream_rst) begin
      taken_valid <= 1'b0;
      taken_slot <= '0;
      taken_prev_valid <= 1'b0;
      taken_prev_slot <= '0;
    end else begin
      if (port_first) begin
        taken_valid <= 1'b1;
        taken_slot <= wgt_tdata[73:72];
        taken_prev_valid <= taken_valid
                            && !(release_valid && buffer_open[release_buffer]
                                 && buffer_slot[release_buffer] == taken_slot);
        taken_prev_slot <= taken_slot;
      end else if (release_valid && buffer_open[release_buffer]) begin
        if (buffer_slot[release_buffer] == taken_slot) begin
          taken_valid <= 1'b0;
        end
        if (buffer_slot[release_buffer] == taken_prev_slot) begin
          taken_prev_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lost_clear <= '0;
    if (rst) begin
      if (locked) begin
        lost_clear[current_slot] <= 1'b1;
      end
      if (header_wait && header_first) begin
        lost_clear[header_slot] <= 1'b1;
      end
      if (port_first) begin
        lost_clear[wgt_tdata[73:72]] <= 1'b1;
      end
      if (taken_valid) begin
        lost_clear[taken_slot] <= 1'b1;
      end
      if (taken_prev_named) begin
        lost_clear[taken_prev_slot] <= 1'b1;
      end
    end else if (proceed && !locked && header_first && header_lost) begin
      lost_clear[header_slot] <= 1'b1;
    end
  end

  // The first set of a new slot closes the previous slot once every set started before it has
  // ended and has its SINR entry, so that no group still on its way is taken as bad. A second
  // new slot waits until that close is done.
  assign arm_close = header_wait && locked && !same_slot && !close_armed && !close_pending;
  assign close_end_distance = end_count - close_mark;
  assign close_done_distance = done_count - close_mark;
  assign close_previous = close_pending && !close_end_distance[2] && !close_done_distance[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      close_armed <= 1'b0;
      close_pending <= 1'b0;
      close_mark <= '0;
      close_buffer <= 1'b0;
      close_slot <= '0;
    end else begin
      if (arm_close) begin
        close_armed <= 1'b1;
        close_pending <= 1'b1;
        close_mark <= start_count;
        close_buffer <= current_buffer;
        close_slot <= current_slot;
      end
      if (proceed) begin
        close_armed <= 1'b0;
      end
      if (close_previous) begin
        close_pending <= 1'b0;
      end
    end
  end

  assign take_settings = commit_pending || fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      wgt_tready <= 1'b0;
    end else begin
      wgt_tready <= !(accept && in_index == 4'd0 && !draining) && !(header_wait && !proceed);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_wait <= 1'b0;
    end else if (accept && in_index == 4'd0 && !draining) begin
      header_wait <= 1'b1;
    end else if (proceed) begin
      header_wait <= 1'b0;
    end
  end

  // slot ownership
  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      first_slot <= '0;
      current_slot <= '0;
      fresh <= 1'b1;
      buffer_open <= '0;
      buffer_slot <= '0;
      closed <= '0;
      set_discard <= 1'b1;
      set_buffer <= 1'b0;
      set_group <= '0;
      set_index <= '0;
    end else begin
      if (close_previous && buffer_open[close_buffer] && buffer_slot[close_buffer] == close_slot) begin
        closed[close_buffer] <= 1'b1;
      end
      if (release_valid) begin
        buffer_open[release_buffer] <= 1'b0;
        closed[release_buffer] <= 1'b0;
      end
      if (proceed) begin
        set_discard <= discard;
        set_group <= header_group;
        set_buffer <= target_buffer;
        set_index <= start_count;
      end
      if (proceed && open_slot) begin
        buffer_open[header_buffer] <= 1'b1;
        buffer_slot[header_buffer] <= header_slot;
        current_slot <= header_slot;
        locked <= 1'b1;
        fresh <= 1'b0;
        if (!locked) begin
          first_slot <= header_slot;
        end
      end
    end
  end

  // settings shadows, one per buffer
  for (genvar b = 0; b < 2; b++) begin : g_shadow
    logic        shadow_clock;
    logic        shadow_load;
    logic [15:0] noise_var;
    logic [3:0]  group_size_m1;
    logic [1:0]  modulation;

    assign shadow_load = proceed && open_slot && header_buffer == b;

    clk_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_load),
      .test_enable (scan_en),
      .gclk        (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
      if (take_settings) begin
        noise_var <= commit_noise_var;
        group_size_m1 <= commit_group_size_m1;
        modulation <= commit_modulation;
      end else begin
        noise_var <= buffer_noise_var[current_buffer];
        group_size_m1 <= buffer_group_size_m1[current_buffer];
        modulation <= buffer_modulation[current_buffer];
      end
    end

    assign buffer_noise_var[b] = noise_var;
    assign buffer_group_size_m1[b] = group_size_m1;
    assign buffer_modulation[b] = modulation;
  end

  // committed settings taken, kept through MBIST
  always_ff @(posedge clk) begin
    if (core_rst) begin
      active_slot <= '0;
      active_count <= '0;
    end else if (proceed && open_slot && take_settings) begin
      active_slot <= header_slot;
      active_count <= active_count + 8'd1;
    end
  end

  // The take toggle is reset with the control domain, which clears the pending flag anyway. A core
  // reset must leave it alone, because ctl_regs would take a change as a take.
  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      commit_take_toggle <= 1'b0;
    end else if (proceed && open_slot && commit_pending) begin
      commit_take_toggle <= !commit_take_toggle;
    end
  end

  // SINR start, at most one every four cycles even for short sets
  always_ff @(posedge clk) begin
    if (rst) begin
      start_spacing <= '0;
    end else if (proceed && !discard) begin
      start_spacing <= 2'd3;
    end else if (start_spacing != 2'd0) begin
      start_spacing <= start_spacing - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sinr_start <= 1'b0;
      sinr_group <= '0;
      sinr_buffer <= 1'b0;
    end else begin
      sinr_start <= proceed && !discard;
      if (proceed && !discard) begin
        sinr_group <= header_group;
        sinr_buffer <= target_buffer;
      end
    end
  end

  // beat 0 stays in the port register for the start cycle
  assign sinr_dterms = beat_data[63:0];
  assign sinr_noise_var = buffer_noise_var[sinr_buffer];
  assign sinr_modulation = buffer_modulation[sinr_buffer];

  // weight beats and set ends
  assign weight_beat = beat_valid && !beat_drain && beat_index != 4'd0;
  assign set_end = weight_beat && (beat_last || beat_index == 4'd8);
  assign set_malformed = set_end && !(beat_last && beat_index == 4'd8);
  assign header_malformed = proceed && beat_last;
  assign malformed_end = (set_malformed && !set_discard) || (header_malformed && !discard);
  assign final_end = write_now[3] && write_final;
  assign final_group = write_address[3][7:1];
  assign final_buffer = write_buffer[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      event_set <= 1'b0;
    end else begin
      event_set <= set_malformed || header_malformed;
    end
  end

  // write registers
  for (genvar j = 0; j < 4; j++) begin : g_write
    logic write_clock;

    assign write_load[j] = weight_beat && !set_discard && ((beat_index - 4'd1) & 4'd3) == j;
    assign write_now[j] = write_pending[j] && !(read_layer[j] && read_buffer == write_buffer[j]);

    clk_gate u_write_gate (
      .clk         (clk),
      .enable      (write_load[j]),
      .test_enable (scan_en),
      .gclk        (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_data[j] <= beat_data;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pending[j] <= 1'b0;
        write_buffer[j] <= 1'b0;
        write_address[j] <= '0;
      end else begin
        write_pending[j] <= write_load[j] || (write_pending[j] && !write_now[j]);
        if (write_load[j]) begin
          write_buffer[j] <= set_buffer;
          write_address[j] <= {set_group, beat_index > 4'd4};
        end
      end
    end

    // A write waits at most one cycle, and the next write of the layer is four beats later.
    assert property (@(posedge clk) disable iff (rst) !(write_load[j] && write_pending[j] && !write_now[j]));

    for (genvar s = 0; s < 2; s++) begin : g_macro
      logic read_here;
      logic write_here;

      assign read_here = read_layer[j] && read_buffer == s;
      assign write_here = write_now[j] && write_buffer[j] == s;
      assign wmem_ce[j][s] = read_here || write_here;
      assign wmem_we[j][s] = write_here;
      assign wmem_address[j][s] = read_here ? read_address : write_address[j];
    end

    assign wmem_wdata[j] = write_data[j];
  end

  // the last beat of a whole set is always layer 3
  always_ff @(posedge clk) begin
    if (rst) begin
      write_final <= 1'b0;
      final_index <= '0;
    end else if (write_load[3]) begin
      write_final <= beat_index == 4'd8 && beat_last;
      final_index <= set_index;
    end
  end

  // pairing of set ends with SINR entries, both in set order
  assign final_has_entry = done_count == end_count + 3'd1 || (sinr_done && done_count == end_count);
  assign done_has_weights = end_count != done_count || (final_end && end_count == done_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= '0;
      end_count <= '0;
      done_count <= '0;
    end else begin
      start_count <= start_count + {2'b00, proceed && !discard};
      end_count <= end_count + {2'b00, final_end} + {2'b00, malformed_end};
      done_count <= done_count + {2'b00, sinr_done};
    end
  end

  // A set's completion must not mark its group valid once a later header for the group has been
  // taken, because the later set's words and entries are still on their way.
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_replaced <= '0;
      flight_group <= '0;
      flight_buffer <= '0;
    end else if (proceed && !discard) begin
      for (int i = 0; i < 8; i++) begin
        if (flight_group[i] == header_group && flight_buffer[i] == target_buffer) begin
          flight_replaced[i] <= 1'b1;
        end
      end
      flight_replaced[start_count] <= 1'b0;
      flight_group[start_count] <= header_group;
      flight_buffer[start_count] <= target_buffer;
    end
  end

  // group bitmaps
  for (genvar b = 0; b < 2; b++) begin : g_bitmap
    for (genvar g = 0; g < 128; g++) begin : g_group
      logic clear_group;
      logic set_valid;
      logic set_bad;

      assign clear_group = proceed && !discard && target_buffer == b && header_group == g;
      assign set_valid = (final_end && final_has_entry && !flight_replaced[final_index]
                          && final_buffer == b && final_group == g)
                         || (sinr_done && done_has_weights && !flight_replaced[done_count]
                             && sinr_done_buffer == b && sinr_done_group == g);
      assign set_bad = (set_malformed && !set_discard && set_buffer == b && set_group == g)
                       || (header_malformed && clear_group);

      always_ff @(posedge clk) begin
        if (rst || (release_valid && release_buffer == b)) begin
          group_valid[b][g] <= 1'b0;
          group_bad[b][g] <= 1'b0;
        end else if (clear_group) begin
          group_valid[b][g] <= 1'b0;
          group_bad[b][g] <= set_bad;
        end else if (buffer_open[b]) begin
          group_valid[b][g] <= group_valid[b][g] || set_valid;
          group_bad[b][g] <= group_bad[b][g] || set_bad;
        end
      end
    end
  end

  // group lookup for the ingress, a row of eight groups and then the group
  logic [1:0][127:0] group_known;
  logic [1:0][127:0] group_good;
  logic [7:0]        row_known;
  logic [7:0]        row_good;
  logic [2:0]        row_column;
  logic [127:0]      lookup_known_all;
  logic [127:0]      lookup_good_all;

  for (genvar b = 0; b < 2; b++) begin : g_state
    assign group_known[b] = group_valid[b] | group_bad[b] | {128{closed[b]}};
    assign group_good[b] = group_valid[b] & ~group_bad[b];
  end

  assign lookup_known_all = group_known[lookup_buffer];
  assign lookup_good_all = group_good[lookup_buffer];

  always_ff @(posedge clk) begin
    if (rst) begin
      row_known <= '0;
      row_good <= '0;
      row_column <= '0;
      lookup_known <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      row_known <= lookup_known_all[8 * lookup_group[6:3] +: 8];
      row_good <= lookup_good_all[8 * lookup_group[6:3] +: 8];
      row_column <= lookup_group[2:0];
      lookup_known <= row_known[row_column];
      lookup_valid <= row_good[row_column];
    end
  end

  // SINR entry deadline
  // The entry of a set must be written within SINR_DEADLINE cycles of the set's last weight beat
  // at the port. Two trackers are enough because last beats are at least ten cycles apart.
  logic       last_weight_beat;
  logic [2:0] done_count_next;
  logic       tracker_turn;

  assign last_weight_beat = accept && !draining && in_index == 4'd8 && wgt_tlast && !header_wait && !set_discard;
  assign done_count_next = done_count + {2'b00, sinr_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_turn <= 1'b0;
    end else if (last_weight_beat) begin
      tracker_turn <= !tracker_turn;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_deadline
    logic       armed;
    logic [4:0] age;
    logic [2:0] target;

    always_ff @(posedge clk) begin
      if (rst) begin
        armed <= 1'b0;
        age <= '0;
        target <= '0;
      end else if (last_weight_beat && tracker_turn == t) begin
        armed <= done_count_next != start_count;
        age <= 5'd1;
        target <= start_count;
      end else if (armed) begin
        armed <= done_count_next != target;
        age <= age + 5'd1;
      end
    end

    assert property (@(posedge clk) disable iff (rst)
      !(armed && age == 5'(SINR_DEADLINE)) || done_count_next == target);
  end

endmodule
