// Bench model of walnut_llr and the traffic it is fed with

package walnut_llr_reference;

  typedef logic [128:0] wide_beat;
  typedef logic [68:0] sample_beat;

  localparam int ERR_WGT_SET = 0;
  localparam int ERR_RE_FRAME = 1;
  localparam int ERR_RE_BADGROUP = 2;
  localparam int ERR_RE_OVERSIZE = 3;

  localparam int SET_NORMAL = 0;
  localparam int SET_EARLY = 1;
  localparam int SET_OVERLONG = 2;

  localparam int GROUP_NONE = 0;
  localparam int GROUP_VALID = 1;
  localparam int GROUP_BAD = 2;

  // Methods of a class stay C++ functions in Verilator, where module functions would be inlined at every call
  class block_model;

    // Committed settings (control domain) and the loader's own copy
    logic [15:0] committed_noise;
    logic [3:0] committed_group_size;
    logic [1:0] committed_modulation;
    logic [15:0] loader_noise;
    logic [3:0] loader_group_size;
    logic [1:0] loader_modulation;
    bit pending;
    bit take_next;
    int active_slot;
    int active_count;
    int errors[4];

    // Per slot number
    int group_state[4][128];
    logic [255:0] weights[4][128][4];
    logic [15:0] entries[4][128][4];
    logic [15:0] slot_noise[4];
    logic [3:0] slot_group_size[4];
    logic [1:0] slot_modulation[4];

    // Loader
    int previous_slot;
    bit wait_first;
    int resync_slot;
    int set_beats;
    bit discarding;
    logic [127:0] set_data[9];

    // Ingress and LLR packing
    bit sample_hunt;
    bit between_slots;
    int re_beats;
    int re_slot;
    int re_subcarrier;
    int subcarrier;
    logic [255:0] re_data;
    logic [7:0] bytes[$];
    int slot_beats;

    // Outputs
    bit to_expected;
    wide_beat expected[$];
    wide_beat side_out[$];
    int slot_lengths[$];

    // Traffic staged for the ports
    wide_beat new_weights[$];
    sample_beat new_samples[$];

    function new();
      committed_noise = '0;
      committed_group_size = '0;
      committed_modulation = '0;
      loader_noise = '0;
      loader_group_size = '0;
      loader_modulation = '0;
      pending = 1'b0;
      active_slot = 0;
      active_count = 0;
      errors = '{0, 0, 0, 0};
      to_expected = 1'b1;
      re_data = '0;
      re_slot = 0;
      re_subcarrier = 0;
      subcarrier = 0;
      for (int s = 0; s < 4; s++) begin
        slot_noise[s] = '0;
        slot_group_size[s] = '0;
        slot_modulation[s] = '0;
      end
      core_reset();
    endfunction

    function void bench_error(input string reason);
      $display("BENCH FAIL bench model: %s", reason);
      $finish;
    endfunction

    // Arithmetic
    static function longint signed_half(input logic [15:0] value);
      return longint'($signed(value));
    endfunction

    static function logic [15:0] saturate16(input longint value);
      if (value > 32767) return 16'h7FFF;
      if (value < -32768) return 16'h8000;
      return value[15:0];
    endfunction

    // Layer symbol from eight weights and eight samples, each beam packed {Q, I}
    static function logic [31:0] combine(input logic [255:0] weight_beams, input logic [255:0] sample_beams);
      longint acc_i;
      longint acc_q;
      longint gi;
      longint gq;
      longint ri;
      longint rq;
      acc_i = 0;
      acc_q = 0;
      for (int b = 0; b < 8; b++) begin
        gi = signed_half(weight_beams[32*b +: 16]);
        gq = signed_half(weight_beams[32*b+16 +: 16]);
        ri = signed_half(sample_beams[32*b +: 16]);
        rq = signed_half(sample_beams[32*b+16 +: 16]);
        acc_i += gi * ri - gq * rq;
        acc_q += gi * rq + gq * ri;
      end
      return {saturate16((acc_q + 32768) >>> 16), saturate16((acc_i + 32768) >>> 16)};
    endfunction

    // SINR table entry of one layer, {scale, corr}
    static function logic [15:0] sinr_entry(input logic [15:0] noise_var, input logic [15:0] dterm,
                                            input logic [1:0] modulation);
      longint ka[4];
      longint p;
      longint e16;
      longint n;
      longint q;
      longint qs;
      longint corr;
      int leading_one;
      int k;
      longint mantissa;
      logic [7:0] scale;
      ka = '{185364, 82897, 40451, 20106};

      p = longint'(noise_var) * longint'(dterm);
      if (p >= (64'd1 << 28)) return {8'h00, 8'hFF};
      if ((p >> 12) == 0) return {8'hFF, 8'h00};

      e16 = p >> 12;
      n = 65536 - e16;
      q = (n << 8) / e16;
      qs = (q * ka[modulation]) >> 16;
      corr = (e16 << 8) / n;
      if (corr > 255) corr = 255;

      if (qs == 0) return {8'h00, corr[7:0]};
      leading_one = 0;
      while ((qs >> (leading_one + 1)) != 0) leading_one++;
      k = leading_one - 8;
      if (k < -4) begin
        scale = 8'h00;
      end else if (k > 11) begin
        scale = 8'hFF;
      end else begin
        mantissa = ((qs << 4) >> leading_one) & 15;
        scale = 8'((k + 4) << 4) | 8'(mantissa);
      end
      return {scale, corr[7:0]};
    endfunction

    // Gray-mapped PAM level of a dimension code whose bit i is the dimension's bit i
    static function longint pam_level(input int code, input int bits);
      longint t;
      longint s;
      if (bits == 1) return (code & 1) ? -1 : 1;
      t = 2 - (((code >> (bits - 1)) & 1) ? -1 : 1);
      for (int i = bits - 2; i >= 1; i--) begin
        s = ((code >> i) & 1) ? -1 : 1;
        t = (longint'(1) << (bits - i)) - s * t;
      end
      s = (code & 1) ? -1 : 1;
      return s * t;
    endfunction

    static function logic [7:0] bit_llr(input longint yc, input int index, input int bits, input logic [7:0] scale,
                                        input longint a12);
      longint best0;
      longint best1;
      longint k0;
      longint k1;
      longint level;
      longint distance;
      longint d;
      longint m;
      int sh;
      longint value;

      best0 = -1;
      best1 = -1;
      k0 = 0;
      k1 = 0;
      for (int code = 0; code < (1 << bits); code++) begin
        level = pam_level(code, bits);
        distance = yc - level * a12;
        if (distance < 0) distance = -distance;
        if ((code >> index) & 1) begin
          if (best1 < 0 || distance < best1) begin
            best1 = distance;
            k1 = level;
          end
        end else begin
          if (best0 < 0 || distance < best0) begin
            best0 = distance;
            k0 = level;
          end
        end
      end

      if (scale == 8'h00) return 8'h00;
      d = 2 * yc * (k0 - k1) + a12 * (k1 * k1 - k0 * k0);
      m = 16 + longint'(scale[3:0]);
      sh = 20 - int'(scale[7:4]);
      value = (m * d + (longint'(1) << (sh - 1))) >>> sh;
      if (value > 127) value = 127;
      if (value < -127) value = -127;
      return value[7:0];
    endfunction

    static function longint corrected(input logic [15:0] y, input logic [7:0] corr);
      longint value;
      value = signed_half(y);
      return value + ((value * longint'(corr) + 128) >>> 8);
    endfunction

    // LLR bytes of one layer, byte i is bit b_i and bytes from Qm up are zero
    static function logic [63:0] layer_llr(input logic [31:0] symbol, input logic [15:0] entry,
                                           input logic [1:0] modulation);
      longint a12[4];
      logic [63:0] llrs;
      longint yc_i;
      longint yc_q;
      int bits;
      a12 = '{2896, 1295, 632, 314};
      llrs = '0;
      bits = int'(modulation) + 1;
      yc_i = corrected(symbol[15:0], entry[7:0]);
      yc_q = corrected(symbol[31:16], entry[7:0]);
      for (int i = 0; i < bits; i++) begin
        llrs[16*i +: 8] = bit_llr(yc_i, i, bits, entry[15:8], a12[modulation]);
        llrs[16*i+8 +: 8] = bit_llr(yc_q, i, bits, entry[15:8], a12[modulation]);
      end
      return llrs;
    endfunction

    static function int bytes_per_re(input logic [1:0] modulation);
      return 8 * (int'(modulation) + 1);
    endfunction

    // Resets and settings; a core reset also clears the counters and ACTIVE, an MBIST run keeps them
    function void core_reset(input bit clear_counters = 1'b1);
      if (clear_counters) begin
        errors = '{0, 0, 0, 0};
        active_slot = 0;
        active_count = 0;
      end
      previous_slot = -1;
      wait_first = 1'b1;
      take_next = 1'b1;
      resync_slot = -1;
      set_beats = 0;
      discarding = 1'b0;
      sample_hunt = 1'b1;
      between_slots = 1'b0;
      re_beats = 0;
      bytes.delete();
      slot_beats = 0;
      for (int s = 0; s < 4; s++)
        for (int g = 0; g < 128; g++)
          group_state[s][g] = GROUP_NONE;
    endfunction

    function void ctl_reset();
      committed_noise = '0;
      committed_group_size = '0;
      committed_modulation = '0;
      pending = 1'b0;
    endfunction

    function void commit(input logic [15:0] noise, input logic [3:0] group_size_m1, input logic [1:0] modulation);
      committed_noise = noise;
      committed_group_size = group_size_m1;
      committed_modulation = modulation;
      pending = 1'b1;
    endfunction

    function void count(input int index);
      if (errors[index] < 65535) errors[index]++;
    endfunction

    // Loader
    function void open_slot(input int slot);
      for (int g = 0; g < 128; g++) group_state[slot][g] = GROUP_NONE;
      if (pending || take_next) begin
        loader_noise = committed_noise;
        loader_group_size = committed_group_size;
        loader_modulation = committed_modulation;
        pending = 1'b0;
        take_next = 1'b0;
        active_slot = slot;
        active_count = (active_count + 1) % 256;
      end
      slot_noise[slot] = loader_noise;
      slot_group_size[slot] = loader_group_size;
      slot_modulation[slot] = loader_modulation;
    endfunction

    function void finish_set(input bit malformed);
      int slot;
      int group;
      slot = int'(set_data[0][73:72]);
      group = int'(set_data[0][70:64]);
      if (wait_first) begin
        if (!set_data[0][74]) return;
        wait_first = 1'b0;
        resync_slot = slot;
      end
      if (slot != previous_slot) open_slot(slot);
      previous_slot = slot;
      if (malformed) begin
        count(ERR_WGT_SET);
        group_state[slot][group] = GROUP_BAD;
        return;
      end
      for (int layer = 0; layer < 4; layer++) begin
        weights[slot][group][layer] = {set_data[5 + layer], set_data[1 + layer]};
        entries[slot][group][layer] = sinr_entry(slot_noise[slot], set_data[0][16*layer +: 16],
                                                 slot_modulation[slot]);
      end
      group_state[slot][group] = GROUP_VALID;
    endfunction

    function void accept_weight_beat(input wide_beat beat);
      if (discarding) begin
        if (beat[128]) discarding = 1'b0;
        return;
      end
      set_data[set_beats] = beat[127:0];
      set_beats++;
      if (beat[128] || set_beats == 9) begin
        if (!beat[128]) discarding = 1'b1;
        finish_set(set_beats < 9 || !beat[128]);
        set_beats = 0;
      end
    endfunction

    // Ingress, combining and LLRs
    function void emit(input bit last);
      wide_beat beat;
      int size;
      beat = '0;
      size = last ? bytes.size() : 16;
      for (int i = 0; i < size; i++) beat[8*i +: 8] = bytes.pop_front();
      beat[128] = last;
      if (to_expected) expected.push_back(beat);
      else side_out.push_back(beat);
      slot_beats++;
      if (last) begin
        slot_lengths.push_back(slot_beats);
        slot_beats = 0;
      end
    endfunction

    function void finish_re(input bit malformed);
      logic [1:0] modulation;
      int group;
      int layer_bytes;
      logic [63:0] layer;
      logic [31:0] symbol;
      bit zero;

      modulation = slot_modulation[re_slot];
      layer_bytes = bytes_per_re(modulation) / 4;
      zero = 1'b1;
      group = re_subcarrier / (12 * (int'(slot_group_size[re_slot]) + 1));
      if (malformed) count(ERR_RE_FRAME);
      else if (group >= 128) count(ERR_RE_OVERSIZE);
      else if (group_state[re_slot][group] != GROUP_VALID) count(ERR_RE_BADGROUP);
      else zero = 1'b0;

      for (int k = 0; k < 4; k++) begin
        layer = '0;
        if (!zero) begin
          symbol = combine(weights[re_slot][group][k], re_data);
          layer = layer_llr(symbol, entries[re_slot][group][k], modulation);
        end
        for (int i = 0; i < layer_bytes; i++) bytes.push_back(layer[8*i +: 8]);
      end
      while (bytes.size() > 16) emit(1'b0);
      re_beats = 0;
    endfunction

    function void accept_sample_beat(input logic [68:0] beat);
      logic last;
      logic [3:0] user;
      logic [63:0] data;
      {last, user, data} = beat;

      // After a reset, only a start of slot of the loader's first slot ends the hunt
      if (sample_hunt) begin
        if (!user[1]) return;
        if (resync_slot < 0) bench_error("samples of a slot were modelled before its weights");
        if (int'(user[3:2]) != resync_slot) return;
        sample_hunt = 1'b0;
        between_slots = 1'b1;
      end

      // Beats after a slot's tlast up to the next start of slot give nothing
      if (between_slots) begin
        if (!user[1]) return;
        between_slots = 1'b0;
      end else if (user[1]) begin
        // A start of slot before the open slot's tlast ends that slot. An RE that it cuts short
        // carries the end, and after a whole RE one extra RE of zero bytes does.
        finish_re(1'b1);
        emit(1'b1);
      end

      if (user[1:0] != 2'b00 && re_beats != 0) finish_re(1'b1);
      if (re_beats == 0) begin
        if (user[1:0] != 2'b00) subcarrier = 0;
        re_slot = int'(user[3:2]);
        re_subcarrier = subcarrier;
        subcarrier++;
      end
      re_data[64*(re_beats % 4) +: 64] = data;
      re_beats++;
      if (re_beats == 4) finish_re(1'b0);
      else if (last) finish_re(1'b1);
      if (last) begin
        emit(1'b1);
        between_slots = 1'b1;
      end
    endfunction

    // Random traffic
    static function logic [255:0] random_beams(input int amplitude);
      logic [255:0] beams;
      int span;
      span = 1 << (amplitude + 1);
      for (int i = 0; i < 16; i++) beams[16*i +: 16] = 16'($urandom_range(0, span - 1) - (span / 2));
      return beams;
    endfunction

    static function logic [15:0] random_dterm();
      int pick;
      pick = $urandom_range(0, 31);
      if (pick == 0) return 16'h0000;
      if (pick == 1) return 16'hFFFF;
      if (pick == 2) return 16'($urandom_range(1, 15));
      if (pick < 12) return any_width();
      return 16'($urandom_range(64, 8191));
    endfunction

    static function logic [15:0] random_noise();
      return 16'($urandom_range(1024, 8191));
    endfunction

    // Full range with every width equally likely, so that the SINR dividers see short and long operands
    static function logic [15:0] any_width();
      logic [15:0] value;
      value = 16'($urandom);
      return value >> $urandom_range(0, 15);
    endfunction

    static function logic [127:0] random_wide();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function void stage_weight_beat(input wide_beat beat);
      new_weights.push_back(beat);
      accept_weight_beat(beat);
    endfunction

    function void stage_set(input int slot, input int group, input bit first_set, input int amplitude,
                            input int shape, input int shape_value);
      logic [127:0] header;
      logic [255:0] layer_weights[4];
      logic [127:0] data;
      int beats;
      header = '0;
      for (int k = 0; k < 4; k++) header[16*k +: 16] = random_dterm();
      header[70:64] = 7'(group);
      header[73:72] = 2'(slot);
      header[74] = first_set;
      for (int k = 0; k < 4; k++) layer_weights[k] = random_beams(amplitude);
      beats = (shape == SET_EARLY) ? shape_value + 1 : 9;
      for (int b = 0; b < beats; b++) begin
        if (b == 0) data = header;
        else if (b < 5) data = layer_weights[b - 1][127:0];
        else data = layer_weights[b - 5][255:128];
        stage_weight_beat({shape != SET_OVERLONG && b == beats - 1, data});
      end

      // Junk after an overlong set starts with a header lookalike, to catch a loader that resumes early
      if (shape == SET_OVERLONG) begin
        for (int j = 0; j < shape_value; j++) begin
          data = random_wide();
          if (j == 0) data = {53'b0, 1'b1, 2'(slot), 1'b0, 7'(group ^ 1), 64'hFFFF_FFFF_FFFF_FFFF};
          stage_weight_beat({j == shape_value - 1, data});
        end
      end
    endfunction

    function void stage_sets(input int slot, input int first_group, input int group_count, input bit first_set,
                             input int amplitude);
      for (int g = first_group; g < first_group + group_count; g++)
        stage_set(slot, g, first_set && g == first_group, amplitude, SET_NORMAL, 0);
    endfunction

    function void stage_re(input int slot, input bit start_symbol, input bit start_slot, input int beats,
                           input bit last, input int amplitude);
      logic [255:0] data;
      logic [3:0] user;
      logic [68:0] beat;
      data = random_beams(amplitude);
      for (int b = 0; b < beats; b++) begin
        user = (b == 0) ? {2'(slot), start_slot, start_symbol | start_slot} : 4'b0000;
        beat = {last && b == beats - 1, user, data[64*(b % 4) +: 64]};
        new_samples.push_back(beat);
        accept_sample_beat(beat);
      end
    endfunction

    function void stage_samples(input int slot, input int symbols, input int res_per_symbol, input int amplitude);
      for (int s = 0; s < symbols; s++)
        for (int r = 0; r < res_per_symbol; r++)
          stage_re(slot, r == 0, s == 0 && r == 0, 4, s == symbols - 1 && r == res_per_symbol - 1, amplitude);
    endfunction

    // Group size that the next slot will open with
    function int upcoming_group_size();
      return (pending || take_next) ? int'(committed_group_size) : int'(loader_group_size);
    endfunction

    function int groups_needed(input int res_per_symbol);
      int per_group;
      int groups;
      per_group = 12 * (upcoming_group_size() + 1);
      groups = (res_per_symbol + per_group - 1) / per_group;
      return groups > 128 ? 128 : groups;
    endfunction

  endclass

endpackage
