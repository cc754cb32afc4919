// LLR generator. The SINR table entry of an RE is read when the RE is issued and waits with the
// RE in a short queue until the lanes deliver its symbols. The layers then enter llr_calc one
// every two cycles. The packer appends each layer's Qm bytes to the slot's byte stream, writes a
// beat to the LLR FIFO for every sixteen bytes, pads and closes the last beat at the end of the
// slot and releases the slot's weight buffer with it.
module llr_gen
  import walnut_llr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   issue_valid,
  input  logic                   issue_zero,
  input  logic                   issue_buffer,
  input  logic [6:0]             issue_group,
  input  logic                   issue_slot_end,
  input  logic                   lane_out_valid,
  input  logic [LANES-1:0][15:0] lane_y_i,
  input  logic [LANES-1:0][15:0] lane_y_q,
  input  logic [1:0][1:0]        buffer_modulation,

  output logic [1:0]             table_read,
  output logic [6:0]             table_address,
  input  logic [1:0][63:0]       table_rdata,

  output logic                   fifo_write,
  output logic [127:0]           fifo_wdata,
  output logic                   fifo_wlast,

  output logic                   release_valid,
  output logic                   release_buffer
);

  localparam int PASSES = 4 / LANES;
  localparam int LAYER_STEPS = 2 * LANES;
  localparam int QUEUE_DEPTH = 4;
  localparam int SIDE_DEPTH = 8;

  // table read at issue
  logic        read_pending;
  logic        read_valid;
  logic        read_zero;
  logic        read_buffer;
  logic        read_slot_end;
  logic [1:0]  read_modulation;
  logic [63:0] read_entry;

  // REs waiting for their symbols
  logic [QUEUE_DEPTH-1:0]       queue_zero;
  logic [QUEUE_DEPTH-1:0]       queue_buffer;
  logic [QUEUE_DEPTH-1:0]       queue_slot_end;
  logic [QUEUE_DEPTH-1:0][1:0]  queue_modulation;
  logic [QUEUE_DEPTH-1:0][63:0] queue_entry;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        pass;

  // RE being issued
  logic        capture;
  logic        re_pass;
  logic        re_zero;
  logic        re_buffer;
  logic        re_slot_end;
  logic [1:0]  re_modulation;
  logic [63:0] entry;
  logic [LANES-1:0][15:0] bank_i;
  logic [LANES-1:0][15:0] bank_q;
  logic [3:0]  layer_step;
  logic        layer_issue;
  logic [1:0]  layer_lane;
  logic [1:0]  layer;
  logic [15:0] layer_entry;

  // llr_calc inputs
  logic        calc_valid;
  logic [15:0] calc_y_i;
  logic [15:0] calc_y_q;
  logic [7:0]  calc_scale;
  logic [7:0]  calc_corr;
  logic [1:0]  calc_modulation;
  logic        calc_zero;
  logic        calc_last;
  logic        calc_buffer;
  logic        calc_out_valid;
  logic [63:0] calc_llr;

  // layer attributes waiting for llr_calc
  logic [SIDE_DEPTH-1:0][1:0] side_modulation;
  logic [SIDE_DEPTH-1:0]      side_last;
  logic [SIDE_DEPTH-1:0]      side_buffer;
  logic [2:0]  side_head;
  logic [2:0]  side_tail;
  logic [3:0]  side_count;

  // packer
  logic        pack_valid;
  logic [1:0]  pack_modulation;
  logic        pack_last;
  logic        pack_buffer;
  logic [2:0]  offset;
  logic [127:0] partial;
  logic [191:0] shifted;
  logic [127:0] merged_low;
  logic [63:0]  merged_high;
  logic [3:0]  total;
  logic        flush;
  logic        flush_buffer;
  logic        emit;
  logic [127:0] emit_data;
  logic        emit_last;
  logic        emit_buffer;
  logic        partial_load;
  logic [127:0] partial_next;
  logic [2:0]  offset_next;

  // table read at issue, the entry arrives two cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      table_read <= '0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      table_read[0] <= issue_valid && !issue_zero && !issue_buffer;
      table_read[1] <= issue_valid && !issue_zero && issue_buffer;
      read_pending <= issue_valid;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      table_address <= issue_group;
      read_zero <= issue_zero;
      read_buffer <= issue_buffer;
      read_slot_end <= issue_slot_end;
      read_modulation <= buffer_modulation[issue_buffer];
    end
  end

  assign read_entry = read_zero ? 64'd0 : table_rdata[read_buffer];

  // RE queue, popped by the lane outputs of the RE's last pass
  assign capture = lane_out_valid;
  assign queue_pop = capture && pass == 1'(PASSES - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      pass <= 1'b0;
    end else begin
      if (read_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (capture && PASSES > 1) begin
        pass <= !pass;
      end
      queue_count <= queue_count + {2'b00, read_valid} - {2'b00, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      queue_zero[queue_tail] <= read_zero;
      queue_buffer[queue_tail] <= read_buffer;
      queue_slot_end[queue_tail] <= read_slot_end;
      queue_modulation[queue_tail] <= read_modulation;
      queue_entry[queue_tail] <= read_entry;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(read_valid && queue_count == 3'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (rst) !(capture && queue_count == 3'd0));

  // capture symbols with their RE
  logic capture_clock;

  clk_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    bank_i <= lane_y_i;
    bank_q <= lane_y_q;
    re_pass <= pass;
    re_zero <= queue_zero[queue_head];
    re_buffer <= queue_buffer[queue_head];
    re_slot_end <= queue_slot_end[queue_head];
    re_modulation <= queue_modulation[queue_head];
    entry <= queue_entry[queue_head];
  end

  // one layer every two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      layer_step <= '0;
    end else if (capture) begin
      layer_step <= 4'd1;
    end else if (layer_step == 4'(LAYER_STEPS)) begin
      layer_step <= '0;
    end else if (layer_step != 4'd0) begin
      layer_step <= layer_step + 4'd1;
    end
  end

  assign layer_issue = layer_step[0];
  assign layer_lane = layer_step[2:1];
  assign layer = LANES == 4 ? layer_lane : {re_pass, layer_lane[0]};
  assign layer_entry = entry[16 * layer +: 16];

  always_ff @(posedge clk) begin
    if (rst) begin
      calc_valid <= 1'b0;
    end else begin
      calc_valid <= layer_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (layer_issue) begin
      calc_y_i <= re_zero ? 16'd0 : bank_i[layer_lane];
      calc_y_q <= re_zero ? 16'd0 : bank_q[layer_lane];
      calc_scale <= layer_entry[15:8];
      calc_corr <= layer_entry[7:0];
      calc_modulation <= re_modulation;
      calc_zero <= re_zero;
      calc_last <= re_slot_end && layer == 2'd3;
      calc_buffer <= re_buffer;
    end
  end

  llr_calc u_llr_calc (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (calc_valid),
    .y_i        (calc_y_i),
    .y_q        (calc_y_q),
    .scale      (calc_scale),
    .corr       (calc_corr),
    .modulation (calc_modulation),
    .zero       (calc_zero),
    .out_valid  (calc_out_valid),
    .llr        (calc_llr)
  );

  // layer attributes alongside llr_calc
  always_ff @(posedge clk) begin
    if (rst) begin
      side_head <= '0;
      side_tail <= '0;
      side_count <= '0;
    end else begin
      if (calc_valid) begin
        side_tail <= side_tail + 3'd1;
      end
      if (calc_out_valid) begin
        side_head <= side_head + 3'd1;
      end
      side_count <= side_count + {3'b000, calc_valid} - {3'b000, calc_out_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (calc_valid) begin
      side_modulation[side_tail] <= calc_modulation;
      side_last[side_tail] <= calc_last;
      side_buffer[side_tail] <= calc_buffer;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(calc_valid && side_count == 4'(SIDE_DEPTH)));
  assert property (@(posedge clk) disable iff (rst) !(calc_out_valid && side_count == 4'd0));

  assign pack_valid = calc_out_valid;
  assign pack_modulation = side_modulation[side_head];
  assign pack_last = side_last[side_head];
  assign pack_buffer = side_buffer[side_head];

  // packer, offsets and sizes in units of two bytes
  assign shifted = {128'd0, calc_llr} << (16 * offset);
  assign merged_low = partial | shifted[127:0];
  assign merged_high = shifted[191:128];
  assign total = {1'b0, offset} + {2'b00, pack_modulation} + 4'd1;

  always_comb begin
    emit = 1'b0;
    emit_data = merged_low;
    emit_last = 1'b0;
    emit_buffer = pack_buffer;
    partial_load = 1'b0;
    partial_next = merged_low;
    offset_next = offset;
    if (flush) begin
      emit = 1'b1;
      emit_data = partial;
      emit_last = 1'b1;
      emit_buffer = flush_buffer;
      partial_load = 1'b1;
      partial_next = '0;
      offset_next = '0;
    end else if (pack_valid) begin
      partial_load = 1'b1;
      if (total >= 4'd8) begin
        emit = 1'b1;
        emit_last = pack_last && total == 4'd8;
        partial_next = {64'd0, merged_high};
        offset_next = 3'(total - 4'd8);
      end else if (pack_last) begin
        emit = 1'b1;
        emit_last = 1'b1;
        partial_next = '0;
        offset_next = '0;
      end else begin
        offset_next = total[2:0];
      end
    end
  end

  // A slot's last layer can cross a beat boundary, and then its closing beat follows in the
  // next cycle. Layers are two cycles apart, so that cycle is always free.
  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= '0;
      flush <= 1'b0;
      flush_buffer <= 1'b0;
    end else begin
      offset <= offset_next;
      flush <= pack_valid && pack_last && total > 4'd8;
      flush_buffer <= pack_buffer;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(flush && pack_valid));

  logic partial_clock;
  logic emit_clock;

  clk_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_load || rst),
    .test_enable (scan_en),
    .gclk        (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    if (rst) begin
      partial <= '0;
    end else begin
      partial <= partial_next;
    end
  end

  clk_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (emit_clock)
  );

  always_ff @(posedge emit_clock) begin
    fifo_wdata <= emit_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= 1'b0;
      fifo_wlast <= 1'b0;
      release_valid <= 1'b0;
      release_buffer <= 1'b0;
    end else begin
      fifo_write <= emit;
      fifo_wlast <= emit && emit_last;
      release_valid <= emit && emit_last;
      release_buffer <= emit_buffer;
    end
  end

endmodule
