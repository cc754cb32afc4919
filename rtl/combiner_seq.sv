// Lane sequencer. An RE is issued when the ingress offers it, the previous RE is three cycles
// from its end, and the LLR FIFO has room for every beat the RE will add. Each RE then runs a
// fixed schedule: a weight word is read two cycles before the lanes need it and one beam a cycle
// is broadcast to all lanes. With two lanes an RE makes two passes over its beams, layers 0 and 1
// first.
module combiner_seq
  import walnut_llr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    re_ready,
  input  logic                    re_entry,
  input  logic                    re_buffer,
  input  logic [6:0]              re_group,
  input  logic                    re_zero,
  input  logic                    re_slot_end,
  output logic                    re_take,
  output logic [1:0]              entry_release,
  input  logic [1:0][255:0]       entry_data,
  input  logic [1:0][1:0]         buffer_modulation,

  output logic [3:0]              read_layer,
  output logic                    read_buffer,
  output logic [7:0]              read_address,
  input  logic [3:0][1:0][127:0]  wmem_rdata,

  output logic                    word_load,
  output logic [LANES-1:0][127:0] lane_word,
  output logic                    lane_valid,
  output logic                    lane_first,
  output logic                    lane_last,
  output logic [1:0]              lane_beam,
  output logic [15:0]             lane_sample_i,
  output logic [15:0]             lane_sample_q,

  output logic                    issue_valid,
  output logic                    issue_zero,
  output logic                    issue_buffer,
  output logic [6:0]              issue_group,
  output logic                    issue_slot_end,

  input  logic                    fifo_pop,
  input  logic                    fifo_pop_last
);

  localparam int PASSES = 4 / LANES;
  localparam int LAST_STEP = 8 * PASSES + 1;

  // RE contexts, two overlap for three cycles
  logic [1:0]      context_active;
  logic [1:0][4:0] context_step;
  logic [1:0]      context_entry;
  logic [1:0]      context_buffer;
  logic [1:0][6:0] context_group;
  logic [1:0]      context_zero;
  logic            issue_context;

  // FIFO credits
  logic [8:0]      beat_credit;
  logic [3:0]      last_credit;
  logic            pack_half;
  logic [1:0]      re_modulation;
  logic [2:0]      re_units;
  logic [1:0]      re_beats;
  logic            taken;
  logic [2:0]      taken_units;
  logic            taken_slot_end;
  logic            spacing_ok;
  logic            credit_ok;

  // schedule decode
  logic            read_next;
  logic            read_pass_next;
  logic            read_word_next;
  logic            read_buffer_next;
  logic [6:0]      read_group_next;
  logic            load_next;
  logic            load_pass_next;
  logic            load_buffer_next;
  logic            beam_next;
  logic [2:0]      beam_index_next;
  logic            beam_zero_next;
  logic            beam_entry_next;
  logic [1:0]      release_next;

  logic            word_pass;
  logic            word_buffer;
  logic [255:0]    beam_words;
  logic [31:0]     beam_sample;
  logic [4:0]      step;

  // issue
  always_comb begin
    spacing_ok = 1'b1;
    for (int c = 0; c < 2; c++) begin
      if (context_active[c] && context_step[c] < 5'(RE_CYCLES)) begin
        spacing_ok = 1'b0;
      end
    end
  end

  // LLR beats the RE adds: 4 * Qm bytes are 1 to 4 units of eight, on top of a half beat left
  // over from earlier REs of the slot, and the slot's last RE flushes a half beat.
  // The issue needs three free beats, the most one RE can add, and the exact count is taken from
  // the credit in the next cycle, which is early enough because issues are eight cycles apart.
  assign re_modulation = buffer_modulation[re_buffer];
  assign re_units = {2'b00, pack_half} + {1'b0, re_modulation} + 3'd1;
  assign credit_ok = beat_credit >= 9'd3 && (!re_slot_end || last_credit != 4'd0);
  assign re_take = re_ready && spacing_ok && credit_ok;
  assign re_beats = taken_units[2:1] + {1'b0, taken_slot_end && taken_units[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      taken_units <= '0;
      taken_slot_end <= 1'b0;
      beat_credit <= 9'(LLR_FIFO_DEPTH);
      last_credit <= 4'(LLR_LAST_DEPTH);
      pack_half <= 1'b0;
    end else begin
      taken <= re_take;
      taken_units <= re_units;
      taken_slot_end <= re_slot_end;
      beat_credit <= beat_credit - (taken ? {7'd0, re_beats} : 9'd0) + {8'd0, fifo_pop};
      last_credit <= last_credit - {3'd0, taken && taken_slot_end} + {3'd0, fifo_pop_last};
      if (re_take) begin
        pack_half <= re_units[0] && !re_slot_end;
      end
    end
  end

  // contexts
  always_ff @(posedge clk) begin
    if (rst) begin
      context_active <= '0;
      context_step <= '0;
      issue_context <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (context_active[c]) begin
          context_step[c] <= context_step[c] + 5'd1;
          if (context_step[c] == 5'(LAST_STEP)) begin
            context_active[c] <= 1'b0;
          end
        end
      end
      if (re_take) begin
        context_active[issue_context] <= 1'b1;
        context_step[issue_context] <= 5'd1;
        issue_context <= !issue_context;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (re_take) begin
      context_entry[issue_context] <= re_entry;
      context_buffer[issue_context] <= re_buffer;
      context_group[issue_context] <= re_group;
      context_zero[issue_context] <= re_zero;
    end
  end

  // Schedule by step, where step 0 is the issue cycle and the lanes see beam 0 at step 3:
  //   weight read           8p + 4w + 1
  //   word load             8p + 4w + 2
  //   beams                 3 to 8 * PASSES + 2
  //   entry release         8 * PASSES + 1
  // Events of one kind never meet between the two contexts. Each decode below sets the
  // registers for the next cycle.
  always_comb begin
    read_next = re_take && !re_zero;
    read_pass_next = 1'b0;
    read_word_next = 1'b0;
    read_buffer_next = re_buffer;
    read_group_next = re_group;
    load_next = 1'b0;
    load_pass_next = 1'b0;
    load_buffer_next = 1'b0;
    beam_next = 1'b0;
    beam_index_next = '0;
    beam_zero_next = 1'b1;
    beam_entry_next = 1'b0;
    release_next = '0;

    for (int c = 0; c < 2; c++) begin
      step = context_step[c];
      if (context_active[c]) begin
        if (step[1:0] == 2'd0 && step < 5'(8 * PASSES)) begin
          read_next = !context_zero[c];
          read_pass_next = step[3];
          read_word_next = step[2];
          read_buffer_next = context_buffer[c];
          read_group_next = context_group[c];
        end
        if (step[1:0] == 2'd1 && step < 5'(8 * PASSES)) begin
          load_next = !context_zero[c];
          load_pass_next = step[3];
          load_buffer_next = context_buffer[c];
        end
        if (step >= 5'd2) begin
          beam_next = 1'b1;
          beam_index_next = 3'(step - 5'd2);
          beam_zero_next = context_zero[c];
          beam_entry_next = context_entry[c];
        end
        if (step == 5'(8 * PASSES)) begin
          release_next[context_entry[c]] = 1'b1;
        end
      end
    end
  end

  // weight reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_layer <= '0;
      read_buffer <= 1'b0;
      read_address <= '0;
    end else begin
      for (int layer = 0; layer < 4; layer++) begin
        read_layer[layer] <= read_next && (layer / LANES) == int'(read_pass_next);
      end
      read_buffer <= read_buffer_next;
      read_address <= {read_group_next, read_word_next};
    end
  end

  // word loads, each lane takes its layer's macro of the RE's buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      word_load <= 1'b0;
      word_pass <= 1'b0;
      word_buffer <= 1'b0;
    end else begin
      word_load <= load_next;
      word_pass <= load_pass_next;
      word_buffer <= load_buffer_next;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_word
    if (PASSES == 1) begin : g_one_pass
      assign lane_word[k] = wmem_rdata[k][word_buffer];
    end else begin : g_two_passes
      assign lane_word[k] = word_pass ? wmem_rdata[k + LANES][word_buffer] : wmem_rdata[k][word_buffer];
    end
  end

  // Beam broadcast. The lanes also run for REs that give zero LLRs, without new weights or
  // samples, so that their out_valid marks every pass of every RE for the LLR generator.
  assign beam_words = entry_data[beam_entry_next];
  assign beam_sample = beam_words[32 * beam_index_next +: 32];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_beam <= '0;
    end else begin
      lane_valid <= beam_next;
      lane_first <= beam_next && beam_index_next == 3'd0;
      lane_last <= beam_next && beam_index_next == 3'd7;
      lane_beam <= beam_index_next[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (beam_next && !beam_zero_next) begin
      lane_sample_i <= beam_sample[15:0];
      lane_sample_q <= beam_sample[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_release <= '0;
    end else begin
      entry_release <= release_next;
    end
  end

  // RE to the LLR generator, which reads its SINR table entry
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= re_take;
    end
  end

  always_ff @(posedge clk) begin
    if (re_take) begin
      issue_zero <= re_zero;
      issue_buffer <= re_buffer;
      issue_group <= re_group;
      issue_slot_end <= re_slot_end;
    end
  end

endmodule
