// One combiner lane. It holds a 128-bit word of four beams' weights, multiplies the selected
// beam's weight by the broadcast sample each cycle and accumulates over the dot product, then
// rounds and saturates the sum to the 16-bit symbol. The products are built from 4-bit slices of
// the sample, and out_valid follows in_last by exactly 7 cycles.
module cmac_lane (
  input  logic         clk,
  input  logic         rst,

  input  logic         word_load,
  input  logic [127:0] word,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   beam_sel,
  input  logic [15:0]  smp_i,
  input  logic [15:0]  smp_q,

  output logic         out_valid,
  output logic [15:0]  y_i,
  output logic [15:0]  y_q
);

  logic [127:0]       weights;
  logic [6:1]         stage_valid;
  logic [6:1]         stage_first;
  logic [6:1]         stage_last;

  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  logic signed [15:0] multiplicand [4];
  logic signed [15:0] multiplier [4];
  logic signed [19:0] nibble_product [4][4];
  logic signed [24:0] pair_low [4];
  logic signed [24:0] pair_high [4];
  logic signed [31:0] product [4];

  logic signed [32:0] real_part;
  logic signed [32:0] imag_part;

  logic signed [35:0] real_base;
  logic signed [35:0] imag_base;
  logic signed [35:0] real_sum;
  logic signed [35:0] imag_sum;

  // weight word
  always_ff @(posedge clk) begin
    if (word_load) begin
      weights <= word;
    end
  end

  // control flags, one per stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:1], in_valid};
      out_valid <= stage_valid[6] && stage_last[6];
    end
  end

  // stage 1: beam select and sample capture
  always_ff @(posedge clk) begin
    stage_first <= {stage_first[5:1], in_first};
    stage_last <= {stage_last[5:1], in_last};
    weight_i <= weights[32*beam_sel +: 16];
    weight_q <= weights[32*beam_sel+16 +: 16];
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // stage 2: weight times each sample nibble, products in the order ii, qq, iq, qi
  assign multiplicand[0] = weight_i;
  assign multiplier[0] = sample_i;
  assign multiplicand[1] = weight_q;
  assign multiplier[1] = sample_q;
  assign multiplicand[2] = weight_i;
  assign multiplier[2] = sample_q;
  assign multiplicand[3] = weight_q;
  assign multiplier[3] = sample_i;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 3; n++) begin
        nibble_product[p][n] <= multiplicand[p] * $signed({1'b0, 4'(multiplier[p] >> 4 * n)});
      end
      nibble_product[p][3] <= multiplicand[p] * $signed(multiplier[p][15:12]);
    end
  end

  // stage 3: nibble pairs
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_low[p] <= nibble_product[p][0] + (nibble_product[p][1] <<< 4);
      pair_high[p] <= nibble_product[p][2] + (nibble_product[p][3] <<< 4);
    end
  end

  // stage 4: full products
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      product[p] <= pair_low[p] + (pair_high[p] <<< 8);
    end
  end

  // stage 5: complex product
  always_ff @(posedge clk) begin
    real_part <= product[0] - product[1];
    imag_part <= product[2] + product[3];
  end

  // stage 6: accumulate, starting from the rounding half LSB of the symbol
  assign real_base = stage_first[5] ? 36'sd32768 : real_sum;
  assign imag_base = stage_first[5] ? 36'sd32768 : imag_sum;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      real_sum <= real_base + real_part;
      imag_sum <= imag_base + imag_part;
    end
  end

  // stage 7: saturate the rounded symbol
  function automatic logic [15:0] saturate(input logic signed [35:0] sum);
    if (sum[35:31] != {5{sum[35]}}) begin
      return sum[35] ? 16'h8000 : 16'h7FFF;
    end
    return sum[31:16];
  endfunction

  always_ff @(posedge clk) begin
    if (stage_valid[6] && stage_last[6]) begin
      y_i <= saturate(real_sum);
      y_q <= saturate(imag_sum);
    end
  end

endmodule
