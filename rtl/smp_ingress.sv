// Sample ingress. Beats go straight from the port into a two-entry RE buffer, and the first beat
// of an RE waits in a one-beat holding register while both entries are busy, so that smp_tready
// can come from a flop. The oldest RE is checked in stream order: its slot must own its weight
// buffer, its group index is counted from that slot's group size, and it is held until the
// loader reports the group valid, bad or closed.
module smp_ingress (
  input  logic              clk,
  input  logic              rst,
  input  logic              core_rst,
  input  logic              ctl_rst,
  input  logic              scan_en,

  input  logic [63:0]       smp_tdata,
  input  logic              smp_tvalid,
  output logic              smp_tready,
  input  logic              smp_tlast,
  input  logic [3:0]        smp_tuser,

  input  logic              loader_locked,
  input  logic [1:0]        loader_first_slot,
  output logic [3:0]        lost_slots,
  input  logic [3:0]        lost_clear,
  input  logic [1:0]        buffer_open,
  input  logic [1:0][1:0]   buffer_slot,
  input  logic [1:0][3:0]   buffer_group_size_m1,

  output logic              lookup_buffer,
  output logic [6:0]        lookup_group,
  input  logic              lookup_known,
  input  logic              lookup_valid,

  output logic              re_ready,
  output logic              re_entry,
  output logic              re_buffer,
  output logic [6:0]        re_group,
  output logic              re_zero,
  output logic              re_slot_end,
  input  logic              re_take,
  input  logic [1:0]        entry_release,
  output logic [1:0][255:0] entry_data,

  output logic              event_frame,
  output logic              event_badgroup,
  output logic              event_oversize
);

  // RE buffer entries
  logic [1:0]      entry_held;
  logic [1:0]      entry_complete;
  logic [1:0]      entry_ended;
  logic [1:0]      entry_issued;
  logic [1:0]      entry_malformed;
  logic [1:0]      entry_symbol;
  logic [1:0]      entry_start;
  logic [1:0]      entry_slot_end;
  logic [1:0][1:0] entry_slot;
  logic [1:0]      entry_free;

  // RE being filled
  logic            fill_active;
  logic            fill_entry;
  logic [1:0]      fill_count;
  logic            next_entry;
  logic            previous_entry;

  // first beat waiting for an entry
  logic            hold_valid;
  logic [63:0]     hold_data;
  logic [3:0]      hold_user;
  logic            hold_last;

  // slot framing and resync
  logic            in_slot;
  logic            synced;
  logic            waiting;
  logic            resync_match;
  logic            resync_drop;
  logic            stream_rst;
  logic            rst_seen;
  logic [3:0]      held_starts;

  // zero RE that ends a slot after a whole RE, when the next slot starts before smp_tlast
  logic            extra_needed;
  logic            extra_pending;
  logic            extra_allocate;

  // beat decode
  logic            accept;
  logic            starts;
  logic            take_beat;
  logic            first_beat;
  logic            continue_beat;
  logic            direct_first;
  logic            to_hold;
  logic            hold_drain;
  logic            allocate;
  logic [63:0]     allocate_data;
  logic [3:0]      allocate_user;
  logic            allocate_last;
  logic            hold_valid_next;
  logic            waiting_next;
  logic [1:0][3:0] beat_write;

  // check of the oldest RE
  logic            read_entry;
  logic            present;
  logic [1:0]      read_slot;
  logic            slot_buffer;
  logic            owned;
  logic            count_now;
  logic            grouped;
  logic [1:0]      look_age;
  logic [6:0]      group;
  logic            oversize;
  logic            ready_now;
  logic            frame_error;
  logic            take;

  // group counter
  logic [6:0]      count_group;
  logic            count_oversize;
  logic [7:0]      count_in_group;
  logic [3:0]      size_m1;
  logic [7:0]      group_limit;
  logic [6:0]      next_group;
  logic            next_oversize;
  logic [7:0]      next_in_group;

  logic            re_frame;
  logic            re_oversize;

  // beat decode
  assign accept = smp_tvalid && smp_tready;
  assign starts = smp_tuser[0] || smp_tuser[1];
  assign take_beat = accept && (in_slot || smp_tuser[1]);
  assign first_beat = take_beat && (!fill_active || starts);
  assign continue_beat = take_beat && !first_beat;
  assign previous_entry = !next_entry;

  for (genvar x = 0; x < 2; x++) begin : g_free
    assign entry_free[x] = !entry_held[x] || entry_release[x];
  end

  // A start of slot after a whole RE, with no smp_tlast yet, first ends the open slot with one RE
  // of zero bytes. That RE takes an entry of its own, so the start of slot waits in the holding
  // register behind it.
  assign extra_needed = first_beat && smp_tuser[1] && in_slot && !fill_active
                        && entry_held[previous_entry] && !entry_ended[previous_entry];
  assign extra_allocate = extra_pending && entry_free[next_entry];

  assign direct_first = first_beat && entry_free[next_entry] && !extra_needed;
  assign to_hold = first_beat && (!entry_free[next_entry] || extra_needed);
  assign hold_drain = hold_valid && !extra_pending && entry_free[next_entry];
  assign allocate = direct_first || hold_drain;
  assign allocate_data = hold_valid ? hold_data : smp_tdata;
  assign allocate_user = hold_valid ? hold_user : smp_tuser;
  assign allocate_last = hold_valid ? hold_last : smp_tlast;

  // resync after reset
  assign resync_match = waiting && loader_locked && read_slot == loader_first_slot;
  assign resync_drop = waiting && loader_locked && read_slot != loader_first_slot;

  assign hold_valid_next = to_hold || (hold_valid && !hold_drain);
  assign waiting_next = (waiting && !loader_locked) || (!synced && !waiting && take_beat && smp_tuser[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_tready <= 1'b0;
    end else begin
      smp_tready <= !hold_valid_next && !waiting_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_slot <= 1'b0;
      synced <= 1'b0;
      waiting <= 1'b0;
    end else begin
      waiting <= waiting_next;
      if (resync_match) begin
        synced <= 1'b1;
      end
      if (take_beat && smp_tuser[1]) begin
        in_slot <= 1'b1;
      end
      if (take_beat && smp_tlast) begin
        in_slot <= 1'b0;
      end
      if (resync_drop) begin
        in_slot <= 1'b0;
      end
    end
  end

  // Lost-slot mask: the numbers of slots whose start of slot a reset lost and whose first set is
  // still to come. A start that the ingress holds at a core reset or an MBIST run, in an entry
  // whose slot was not yet found open, in the holding register, or taken at the port as the reset
  // acts, is lost in the reset, and its number is added. The loader's lost_clear takes a number
  // out one cycle later where the loader has taken that slot's first set, since that first set
  // does not come again: its current slot when locked, a first-set header that it holds or takes
  // at the port as the reset acts, and the last two first sets taken at the port, which it keeps
  // through core resets and MBIST runs until two later first sets come or the slot's buffer is
  // released (the earlier of the two only where it is the slot just before the later). It also
  // takes a number out whenever, unlocked, it discards that slot's first set as lost. A reset
  // that finds the loader locked on a slot replaces the numbers, and one that finds it unlocked
  // adds to them. Both resets together, as at power-on, clear them.
  assign stream_rst = core_rst && ctl_rst;

  always_comb begin
    held_starts = '0;
    for (int x = 0; x < 2; x++) begin
      if (entry_held[x] && entry_start[x] && !entry_issued[x] && !(grouped && read_entry == x)) begin
        held_starts[entry_slot[x]] = 1'b1;
      end
    end
    if (hold_valid && hold_user[1]) begin
      held_starts[hold_user[3:2]] = 1'b1;
    end
    if (accept && smp_tuser[1]) begin
      held_starts[smp_tuser[3:2]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rst_seen <= rst;
    if (stream_rst) begin
      lost_slots <= '0;
    end else if (rst) begin
      lost_slots <= ((rst_seen || !loader_locked ? lost_slots : 4'b0000) | held_starts) & ~lost_clear;
    end else begin
      lost_slots <= lost_slots & ~lost_clear;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst || resync_drop) begin
      entry_held <= '0;
      entry_complete <= '0;
      entry_ended <= '0;
      entry_issued <= '0;
      entry_malformed <= '0;
      entry_symbol <= '0;
      entry_start <= '0;
      entry_slot_end <= '0;
      entry_slot <= '0;
      fill_active <= 1'b0;
      fill_entry <= 1'b0;
      fill_count <= '0;
      next_entry <= 1'b0;
      hold_valid <= 1'b0;
      extra_pending <= 1'b0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (entry_release[x]) begin
          entry_held[x] <= 1'b0;
          entry_issued[x] <= 1'b0;
        end
      end

      if (take) begin
        entry_issued[read_entry] <= 1'b1;
      end

      // a new first beat ends the RE before it
      if (first_beat && entry_held[previous_entry] && !entry_ended[previous_entry]) begin
        entry_ended[previous_entry] <= 1'b1;
        entry_slot_end[previous_entry] <= smp_tuser[1] && !extra_needed;
        if (fill_active) begin
          entry_complete[previous_entry] <= 1'b1;
          entry_malformed[previous_entry] <= 1'b1;
          fill_active <= 1'b0;
        end
      end

      if (continue_beat) begin
        fill_count <= fill_count + 2'd1;
        if (fill_count == 2'd3 || smp_tlast) begin
          entry_complete[fill_entry] <= 1'b1;
          fill_active <= 1'b0;
        end
        if (smp_tlast) begin
          entry_ended[fill_entry] <= 1'b1;
          entry_slot_end[fill_entry] <= 1'b1;
          entry_malformed[fill_entry] <= fill_count != 2'd3;
        end
      end

      hold_valid <= hold_valid_next;

      if (extra_needed) begin
        extra_pending <= 1'b1;
      end

      if (extra_allocate) begin
        entry_held[next_entry] <= 1'b1;
        entry_issued[next_entry] <= 1'b0;
        entry_complete[next_entry] <= 1'b1;
        entry_ended[next_entry] <= 1'b1;
        entry_malformed[next_entry] <= 1'b1;
        entry_slot_end[next_entry] <= 1'b1;
        entry_symbol[next_entry] <= 1'b0;
        entry_start[next_entry] <= 1'b0;
        entry_slot[next_entry] <= entry_slot[previous_entry];
        next_entry <= !next_entry;
        extra_pending <= 1'b0;
      end

      if (allocate) begin
        entry_held[next_entry] <= 1'b1;
        entry_issued[next_entry] <= 1'b0;
        entry_complete[next_entry] <= allocate_last;
        entry_ended[next_entry] <= allocate_last;
        entry_malformed[next_entry] <= allocate_last;
        entry_slot_end[next_entry] <= allocate_last;
        entry_symbol[next_entry] <= allocate_user[0] || allocate_user[1];
        entry_start[next_entry] <= allocate_user[1];
        entry_slot[next_entry] <= allocate_user[3:2];
        fill_active <= !allocate_last;
        fill_entry <= next_entry;
        fill_count <= 2'd1;
        next_entry <= !next_entry;
      end
    end
  end

  // holding register
  logic hold_clock;

  // Each gate opens on flops alone (smp_tready and the fill state), so that no input port reaches
  // a clock gate's enable (the gating checks from the ports missed setup by 12 to 21 ps after
  // global route). Every write lies inside its gate's opening; the assertions hold that.
  clk_gate u_hold_gate (
    .clk         (clk),
    .enable      (smp_tready),
    .test_enable (scan_en),
    .gclk        (hold_clock)
  );

  // The gate opens only while the register is empty, so it takes the port on every opening and
  // hold_valid alone says whether the beat counts. No input port then selects its D inputs.
  always_ff @(posedge hold_clock) begin
    hold_data <= smp_tdata;
    hold_user <= smp_tuser;
    hold_last <= smp_tlast;
  end

  assert property (@(posedge clk) disable iff (rst) !(to_hold && !smp_tready));

  // RE buffer, one gated register per beat
  for (genvar x = 0; x < 2; x++) begin : g_entry
    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic        beat_clock;
      logic        beat_open;
      logic [63:0] beat_in;
      logic [63:0] beat_value;

      // A beat register takes the port on every opening of its gate where its entry is free or
      // waits for this beat, whether a beat is taken or not. A beat that does not belong there is
      // written again before the RE is complete, or lands in a free entry or a malformed RE, so
      // no input port selects the D inputs.
      if (k == 0) begin : g_first
        assign beat_open = (smp_tready || hold_valid) && next_entry == x;
        assign beat_write[x][k] = beat_open && entry_free[x];
        assign beat_in = allocate_data;
      end else begin : g_rest
        assign beat_open = smp_tready && fill_active && fill_entry == x && fill_count == k;
        assign beat_write[x][k] = beat_open;
        assign beat_in = smp_tdata;
      end

      clk_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_open),
        .test_enable (scan_en),
        .gclk        (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        if (beat_write[x][k]) begin
          beat_value <= beat_in;
        end
      end

      assert property (@(posedge clk) disable iff (rst) !(beat_write[x][k] && !beat_open));

      assign entry_data[x][64*k +: 64] = beat_value;
    end
  end

  // oldest RE
  assign present = entry_held[read_entry] && !entry_issued[read_entry];
  assign read_slot = entry_slot[read_entry];
  assign slot_buffer = read_slot[0];
  assign owned = buffer_open[slot_buffer] && buffer_slot[slot_buffer] == read_slot;
  assign count_now = present && !grouped && owned && !waiting;
  assign frame_error = entry_malformed[read_entry];
  assign ready_now = present && grouped && look_age == 2'd2 && entry_complete[read_entry] && entry_ended[read_entry]
                     && (frame_error || oversize || lookup_known);
  assign take = re_take;

  // group index from counters, 12 * G - 1 = 12 * (G - 1) + 11
  assign size_m1 = buffer_group_size_m1[slot_buffer];
  assign group_limit = {1'b0, size_m1, 3'b000} + {2'b00, size_m1, 2'b00} + 8'd11;

  always_comb begin
    next_group = count_group;
    next_oversize = count_oversize;
    next_in_group = count_in_group + 8'd1;
    if (entry_symbol[read_entry]) begin
      next_group = '0;
      next_oversize = 1'b0;
      next_in_group = '0;
    end else if (count_in_group == group_limit) begin
      next_in_group = '0;
      next_group = count_group + 7'd1;
      if (count_group == 7'd127) begin
        next_oversize = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_group <= '0;
      count_oversize <= 1'b0;
      count_in_group <= '0;
      grouped <= 1'b0;
      look_age <= '0;
      group <= '0;
      oversize <= 1'b0;
      lookup_buffer <= 1'b0;
      lookup_group <= '0;
      read_entry <= 1'b0;
    end else if (resync_drop) begin
      grouped <= 1'b0;
      look_age <= '0;
      read_entry <= 1'b0;
    end else begin
      // the loader answers a lookup two cycles after the request
      if (grouped && look_age != 2'd2) begin
        look_age <= look_age + 2'd1;
      end
      if (count_now) begin
        count_group <= next_group;
        count_oversize <= next_oversize;
        count_in_group <= next_in_group;
        grouped <= 1'b1;
        group <= next_group;
        oversize <= next_oversize;
        lookup_buffer <= slot_buffer;
        lookup_group <= next_group;
      end
      if (take) begin
        grouped <= 1'b0;
        look_age <= '0;
        read_entry <= !read_entry;
      end
    end
  end

  // offer to the combiner
  always_ff @(posedge clk) begin
    if (rst || resync_drop) begin
      re_ready <= 1'b0;
    end else begin
      re_ready <= ready_now && !take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      re_entry <= 1'b0;
      re_buffer <= 1'b0;
      re_group <= '0;
      re_zero <= 1'b0;
      re_slot_end <= 1'b0;
      re_frame <= 1'b0;
      re_oversize <= 1'b0;
    end else if (ready_now) begin
      re_entry <= read_entry;
      re_buffer <= slot_buffer;
      re_group <= group;
      re_zero <= frame_error || oversize || !lookup_valid;
      re_slot_end <= entry_slot_end[read_entry];
      re_frame <= frame_error;
      re_oversize <= oversize;
    end
  end

  // error events, one count per RE
  always_ff @(posedge clk) begin
    if (rst) begin
      event_frame <= 1'b0;
      event_oversize <= 1'b0;
      event_badgroup <= 1'b0;
    end else begin
      event_frame <= take && re_frame;
      event_oversize <= take && !re_frame && re_oversize;
      event_badgroup <= take && !re_frame && !re_oversize && re_zero;
    end
  end

endmodule
