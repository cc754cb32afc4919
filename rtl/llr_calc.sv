// The LLR calculator removes the MMSE bias from one layer's symbol and gives its max-log LLRs,
// one layer a cycle with out_valid exactly 8 cycles after in_valid. We fold |yc| at the Gray
// boundaries of each bit, so inside a region of width 2A the metric D of every bit is
// 4 (j + 1) (+-yc + offset), and the region, read from seven threshold compares, selects the sign,
// offset and j from a table built at elaboration. The product with the scale mantissa is then
// rounded, shifted by the exponent and saturated to [-127, 127].
module llr_calc (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  input  logic [7:0]  scale,
  input  logic [7:0]  corr,
  input  logic [1:0]  modulation,
  input  logic        zero,

  output logic        out_valid,
  output logic [63:0] llr
);

  localparam int LAST_STAGE = 6;

  typedef struct packed {
    logic [1:0] modulation;
    logic [3:0] exponent;
    logic [4:0] mantissa;
    logic       silent;
  } control_t;

  typedef struct packed {
    logic               negate;
    logic signed [16:0] offset;
    logic [3:0]         weight;
  } region_t;

  // A = round(2^12 / sqrt(norm))
  function automatic int unit(input int mod);
    case (mod)
      0: return 2896;
      1: return 1295;
      2: return 632;
      default: return 314;
    endcase
  endfunction

  // compare level of region k, above every magnitude when the modulation has no region k
  function automatic logic [16:0] threshold(input int mod, input int k);
    if (k < (1 << mod)) begin
      return 17'(2 * k * unit(mod));
    end
    return 17'h10000;
  endfunction

  // The symbol is taken as +-|yc| + beta * A in each folded coordinate. Evaluating the fold at the
  // center of region r gives the bit's slope sign, its nearest-pair midpoint and its j.
  function automatic region_t region_entry(input int mod, input int negative, input int r,
                                           input int i);
    region_t entry_out;
    int bits;
    int top;
    int center;
    int alpha;
    int beta;
    int folded;
    int sign;
    int index;
    int limit;
    bits = mod + 1;
    top = (1 << mod) - 1;
    center = 2 * (r < top ? r : top) + 1;
    alpha = 1;
    beta = 0;
    entry_out = '0;
    for (int b = 0; b <= i && b < bits; b++) begin
      folded = alpha * center + beta;
      sign = folded >= 0 ? 1 : -1;
      limit = (1 << (bits - b - 1)) - 1;
      index = (sign * folded) / 2;
      if (index > limit) begin
        index = limit;
      end
      if (b == i) begin
        entry_out.weight = 4'(index + 1);
        if (i == 0) begin
          entry_out.offset = 17'((negative != 0 ? 1 : -1) * index * unit(mod));
        end else begin
          entry_out.negate = (alpha < 0) != (negative != 0);
          entry_out.offset = 17'((beta - sign * index) * unit(mod));
        end
      end
      beta = (1 << (bits - b - 1)) - sign * beta;
      alpha = -sign * alpha;
    end
    return entry_out;
  endfunction

  logic [16:0]        threshold_table [4][8];
  logic               negate_table [4][2][8][4];
  logic signed [16:0] offset_table [4][2][8][4];
  logic [3:0]         weight_table [4][2][8][4];

  for (genvar m = 0; m < 4; m++) begin : g_table
    for (genvar k = 0; k < 8; k++) begin : g_threshold
      assign threshold_table[m][k] = threshold(m, k);
    end
    for (genvar n = 0; n < 2; n++) begin : g_sign
      for (genvar r = 0; r < 8; r++) begin : g_region
        for (genvar i = 0; i < 4; i++) begin : g_bit
          assign {negate_table[m][n][r][i], offset_table[m][n][r][i], weight_table[m][n][r][i]}
            = region_entry(m, n, r, i);
        end
      end
    end
  end

  logic [LAST_STAGE:0]       valid;
  control_t [LAST_STAGE:0]   control;

  logic signed [15:0]        symbol [2];
  logic [7:0]                correction;
  logic signed [20:0]        scaled_low [2];
  logic signed [21:0]        scaled_high [2];
  logic signed [24:0]        corrected_sum [2];
  logic signed [16:0]        corrected [2];
  logic signed [16:0]        corrected_delayed [2];
  logic [15:0]               magnitude [2];
  logic [7:1]                above [2];
  logic [2:0]                region [2];
  logic                      negative [2];
  logic                      entry_negate [2][4];
  logic signed [16:0]        entry_offset [2][4];
  logic [3:0]                entry_weight [2][4];
  logic signed [16:0]        distance_next [2][4];
  logic signed [16:0]        distance [2][4];
  logic [7:0]                gain [2][4];
  logic signed [21:0]        metric_part [2][4][2];
  logic signed [24:0]        metric [2][4];
  logic signed [22:0]        shifted [2][4];
  logic                      fits [2][4];
  logic signed [8:0]         rounded [2][4];
  logic [7:0]                value [2][4];

  // Inputs are registered first because scale and corr come straight from the table macro.
  always_ff @(posedge clk) begin
    symbol[0] <= y_i;
    symbol[1] <= y_q;
    correction <= corr;
    control[0].modulation <= modulation;
    control[0].exponent <= scale[7:4];
    control[0].mantissa <= {1'b1, scale[3:0]};
    control[0].silent <= zero || scale == 8'd0;
  end

  // valid bits and per-layer controls
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_STAGE-1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    control[LAST_STAGE:1] <= control[LAST_STAGE-1:0];
  end

  // stage 1: y * (256 + corr) in two partial products
  // We fold the y term of y + ((y * corr + 128) >>> 8) into the multiplier, which gives the same
  // yc with one adder less in stage 2.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      scaled_low[d] <= symbol[d] * $signed({1'b0, correction[3:0]});
      scaled_high[d] <= symbol[d] * $signed({2'b01, correction[7:4]});
    end
  end

  // stage 2: yc = (y * (256 + corr) + 128) >>> 8
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      corrected_sum[d] = scaled_low[d] + (scaled_high[d] <<< 4) + 25'sd128;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      corrected[d] <= corrected_sum[d][24:8];
    end
  end

  // stage 3: region of |yc| in steps of 2A
  // Negative symbols are compared as ~yc = |yc| - 1. This moves only ties between regions, where
  // both regions give the same metric.
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      magnitude[d] = corrected[d][15:0] ^ {16{corrected[d][16]}};
      for (int k = 1; k < 8; k++) begin
        above[d][k] = {1'b0, magnitude[d]} >= threshold_table[control[2].modulation][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      region[d][2] <= above[d][4];
      region[d][1] <= (above[d][2] && !above[d][4]) || above[d][6];
      region[d][0] <= (above[d][1] && !above[d][2]) || (above[d][3] && !above[d][4])
                      || (above[d][5] && !above[d][6]) || above[d][7];
      negative[d] <= corrected[d][16];
      corrected_delayed[d] <= corrected[d];
    end
  end

  // stage 4: distance to the region's midpoint and the gain M (j + 1)
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 4; i++) begin
        entry_negate[d][i] = negate_table[control[3].modulation][negative[d]][region[d]][i];
        entry_offset[d][i] = offset_table[control[3].modulation][negative[d]][region[d]][i];
        entry_weight[d][i] = weight_table[control[3].modulation][negative[d]][region[d]][i];
        distance_next[d][i] = (entry_negate[d][i] ? ~corrected_delayed[d] : corrected_delayed[d])
                              + entry_offset[d][i] + 17'(entry_negate[d][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 4; i++) begin
        distance[d][i] <= distance_next[d][i];
        gain[d][i] <= control[3].mantissa * entry_weight[d][i];
      end
    end
  end

  // stage 5: metric times gain in two partial products
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 4; i++) begin
        metric_part[d][i][0] <= $signed({1'b0, gain[d][i][3:0]}) * distance[d][i];
        metric_part[d][i][1] <= $signed({1'b0, gain[d][i][7:4]}) * distance[d][i];
      end
    end
  end

  // stage 6: full metric
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 4; i++) begin
        metric[d][i] <= metric_part[d][i][0] + (metric_part[d][i][1] <<< 4);
      end
    end
  end

  // stage 7: shift by 17 - E with round half up, saturate and pack
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 4; i++) begin
        shifted[d][i] = $signed(metric[d][i][24:2]) >>> ~control[LAST_STAGE].exponent;
        fits[d][i] = shifted[d][i][22:8] == {15{shifted[d][i][8]}};
        rounded[d][i] = shifted[d][i][8:0] + 9'sd1;
        if (control[LAST_STAGE].silent || i > control[LAST_STAGE].modulation) begin
          value[d][i] = 8'h00;
        end else if (!shifted[d][i][22] && (!fits[d][i] || shifted[d][i][8:0] == 9'sd255)) begin
          value[d][i] = 8'sd127;
        end else if (shifted[d][i][22] && (!fits[d][i] || shifted[d][i][8:0] == -9'sd256)) begin
          value[d][i] = -8'sd127;
        end else begin
          value[d][i] = rounded[d][i][8:1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[LAST_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 4; i++) begin
        llr[8*(2*i+d) +: 8] <= value[d][i];
      end
    end
  end

endmodule
