// The SINR unit turns the four inverse-diagonal terms of a weight set into the four table entries
// {scale, corr} of the group. A start loads the set, and its layers then enter an 18-stage pipeline
// one a cycle: the MSE product, a radix-4 divider for the SINR (1 - e) / e and one for the bias
// correction e / (1 - e), the product with 4A and a leading-one search for the scale code.
// Layer k is written to the table 19 + k cycles after start, so done follows start by exactly
// 22 cycles, and a new start may come every fourth cycle.
module sinr_unit (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [63:0] dterms,
  input  logic [6:0]  group,
  input  logic        buffer,
  input  logic [15:0] noise_var,
  input  logic [1:0]  modulation,

  output logic        tbl_we,
  output logic        tbl_buffer,
  output logic [6:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  output logic [63:0] tbl_wmask,

  output logic        done,
  output logic [6:0]  done_group,
  output logic        done_buffer
);

  localparam int LAST_STAGE = 17;

  typedef struct packed {
    logic [6:0] group;
    logic       buffer;
    logic [1:0] layer;
    logic [1:0] modulation;
  } tag_t;

  typedef struct packed {
    logic scale_zero;
    logic scale_full;
    logic corr_zero;
    logic corr_full;
  } limits_t;

  logic [63:0] dterm_queue;
  logic [15:0] noise_hold;
  logic        feed_valid;
  tag_t        feed_tag;

  logic [LAST_STAGE:1] valid;
  tag_t [LAST_STAGE:1] tag;
  limits_t [LAST_STAGE:3] limits;
  limits_t             limits_next;

  logic [19:0] product_part [4];
  logic [31:0] error_sum;
  logic [15:0] error;
  logic        error_over;

  logic [15:0] mse;
  logic [15:0] bias;
  logic [17:0] mse_triple;

  logic [15:0] sinr_remainder [0:11];
  logic [21:0] sinr_dividend [0:11];
  logic [21:0] sinr_quotient [0:11];
  logic [15:0] sinr_divisor [0:11];
  logic [17:0] sinr_triple [0:11];

  logic [15:0] corr_mse;
  logic [15:0] corr_bias;
  logic [17:0] corr_bias_triple;
  logic [15:0] corr_remainder [0:4];
  logic [7:0]  corr_dividend [0:4];
  logic [7:0]  corr_quotient [0:4];
  logic [15:0] corr_divisor [0:4];
  logic [17:0] corr_triple [0:4];
  logic [LAST_STAGE:9][7:0] corr;

  logic [19:0] gain_next;
  logic [19:0] gain;
  logic [26:0] gain_part [4];
  logic [32:0] scale_low;
  logic [32:0] scale_high;
  logic [39:0] scale_sum;
  logic [19:0] scale_value;
  logic        scale_over;

  logic [19:0] shifted_8;
  logic [19:0] shifted_4;
  logic [19:0] shifted_2;
  logic [19:0] shifted_1;
  logic [3:0]  leading_zeros;
  logic [7:0]  scale_code;

  // set intake, one layer a cycle from the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= 1'b0;
    end else if (start) begin
      feed_valid <= 1'b1;
    end else if (feed_tag.layer == 2'd3) begin
      feed_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dterm_queue <= dterms;
      noise_hold <= noise_var;
      feed_tag.group <= group;
      feed_tag.buffer <= buffer;
      feed_tag.layer <= 2'd0;
      feed_tag.modulation <= modulation;
    end else if (feed_valid) begin
      dterm_queue <= dterm_queue >> 16;
      feed_tag.layer <= feed_tag.layer + 2'd1;
    end
  end

  // The queue is reloaded only after its last layer has left, so a start must not come sooner
  // than four cycles after the previous one.
  start_spacing: assert property (@(posedge clk) disable iff (rst)
    !start || !feed_valid || feed_tag.layer == 2'd3);

  // layer tags and valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_STAGE-1:1], feed_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[LAST_STAGE-1:1], feed_tag};
  end

  // stage 1: sigma2 * d as four partial products
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product_part[k] <= noise_hold * dterm_queue[4*k +: 4];
    end
  end

  // stage 2: MSE in Q0.16 and the e >= 1 flag
  assign error_sum = {12'd0, product_part[0]} + {8'd0, product_part[1], 4'd0}
                     + {4'd0, product_part[2], 8'd0} + {product_part[3], 12'd0};

  always_ff @(posedge clk) begin
    error <= error_sum[27:12];
    error_over <= |error_sum[31:28];
  end

  // stage 3: 1 - e, 3e and the saturation cases
  always_ff @(posedge clk) begin
    mse <= error;
    bias <= -error;
    mse_triple <= {2'b00, error} + {1'b0, error, 1'b0};
  end

  always_comb begin
    limits_next.scale_zero = error_over;
    limits_next.scale_full = !error_over && error < 16'd4;
    limits_next.corr_zero = !error_over && error == 16'd0;
    limits_next.corr_full = error_over || error[15];
  end

  always_ff @(posedge clk) begin
    limits <= {limits[LAST_STAGE-1:3], limits_next};
  end

  // stages 4 to 14: SINR = floor((1 - e) * 2^8 / e), two bits a stage
  // The quotient is below 2^22 only for e >= 4, and smaller values saturate the scale anyway.
  assign sinr_remainder[0] = {14'd0, bias[15:14]};
  assign sinr_dividend[0] = {bias[13:0], 8'd0};
  assign sinr_quotient[0] = '0;
  assign sinr_divisor[0] = mse;
  assign sinr_triple[0] = mse_triple;

  for (genvar k = 0; k < 11; k++) begin : g_sinr_divider
    divider_stage #(
      .WIDTH          (16),
      .DIVIDEND_WIDTH (22),
      .QUOTIENT_WIDTH (22)
    ) u_stage (
      .clk           (clk),
      .remainder_in  (sinr_remainder[k]),
      .dividend_in   (sinr_dividend[k]),
      .quotient_in   (sinr_quotient[k]),
      .divisor_in    (sinr_divisor[k]),
      .triple_in     (sinr_triple[k]),
      .remainder_out (sinr_remainder[k+1]),
      .dividend_out  (sinr_dividend[k+1]),
      .quotient_out  (sinr_quotient[k+1]),
      .divisor_out   (sinr_divisor[k+1]),
      .triple_out    (sinr_triple[k+1])
    );
  end

  // stage 4: divisor 1 - e and its triple for the correction
  always_ff @(posedge clk) begin
    corr_mse <= mse;
    corr_bias <= bias;
    corr_bias_triple <= {2'b00, bias} + {1'b0, bias, 1'b0};
  end

  assign corr_remainder[0] = corr_mse;
  assign corr_divisor[0] = corr_bias;
  assign corr_triple[0] = corr_bias_triple;
  assign corr_dividend[0] = '0;
  assign corr_quotient[0] = '0;

  // stages 5 to 8: corr = floor(e * 2^8 / (1 - e)), valid for e < 1/2
  for (genvar k = 0; k < 4; k++) begin : g_corr_divider
    divider_stage #(
      .WIDTH          (16),
      .DIVIDEND_WIDTH (8),
      .QUOTIENT_WIDTH (8)
    ) u_stage (
      .clk           (clk),
      .remainder_in  (corr_remainder[k]),
      .dividend_in   (corr_dividend[k]),
      .quotient_in   (corr_quotient[k]),
      .divisor_in    (corr_divisor[k]),
      .triple_in     (corr_triple[k]),
      .remainder_out (corr_remainder[k+1]),
      .dividend_out  (corr_dividend[k+1]),
      .quotient_out  (corr_quotient[k+1]),
      .divisor_out   (corr_divisor[k+1]),
      .triple_out    (corr_triple[k+1])
    );
  end

  // stage 9: correction limits
  always_ff @(posedge clk) begin
    if (limits[8].corr_full) begin
      corr[9] <= 8'hFF;
    end else if (limits[8].corr_zero) begin
      corr[9] <= 8'h00;
    end else begin
      corr[9] <= corr_quotient[4];
    end
    corr[LAST_STAGE:10] <= corr[LAST_STAGE-1:9];
  end

  // stage 14: 4A = round(4 / sqrt(norm) * 2^16) for the modulation
  always_comb begin
    case (tag[13].modulation)
      2'd0: gain_next = 20'd185364;
      2'd1: gain_next = 20'd82897;
      2'd2: gain_next = 20'd40451;
      default: gain_next = 20'd20106;
    endcase
  end

  always_ff @(posedge clk) begin
    gain <= gain_next;
  end

  // stage 15: SINR * 4A as four partial products
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      gain_part[k] <= sinr_quotient[11] * gain[5*k +: 5];
    end
  end

  // stage 16: pairs of partial products
  always_ff @(posedge clk) begin
    scale_low <= {6'd0, gain_part[0]} + {1'b0, gain_part[1], 5'd0};
    scale_high <= {6'd0, gain_part[2]} + {1'b0, gain_part[3], 5'd0};
  end

  // stage 17: scale value with 8 fraction bits, saturating at 2^20
  assign scale_sum = {7'd0, scale_low} + {scale_high[29:0], 10'd0};

  always_ff @(posedge clk) begin
    scale_value <= scale_sum[35:16];
    scale_over <= |scale_sum[39:36];
  end

  // stage 18: leading one, exponent and four truncated mantissa bits
  assign shifted_8 = scale_value[19:12] == 8'd0 ? scale_value << 8 : scale_value;
  assign shifted_4 = shifted_8[19:16] == 4'd0 ? shifted_8 << 4 : shifted_8;
  assign shifted_2 = shifted_4[19:18] == 2'd0 ? shifted_4 << 2 : shifted_4;
  assign shifted_1 = !shifted_2[19] ? shifted_2 << 1 : shifted_2;

  assign leading_zeros[3] = scale_value[19:12] == 8'd0;
  assign leading_zeros[2] = shifted_8[19:16] == 4'd0;
  assign leading_zeros[1] = shifted_4[19:18] == 2'd0;
  assign leading_zeros[0] = !shifted_2[19];

  always_comb begin
    if (limits[LAST_STAGE].scale_zero) begin
      scale_code = 8'h00;
    end else if (limits[LAST_STAGE].scale_full || scale_over) begin
      scale_code = 8'hFF;
    end else if (!shifted_1[19]) begin
      scale_code = 8'h00;
    end else begin
      scale_code = {~leading_zeros, shifted_1[18:15]};
    end
  end

  // table write, one layer through its 16 mask bits
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_we <= 1'b0;
      done <= 1'b0;
    end else begin
      tbl_we <= valid[LAST_STAGE];
      done <= valid[LAST_STAGE] && tag[LAST_STAGE].layer == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    tbl_buffer <= tag[LAST_STAGE].buffer;
    tbl_addr <= tag[LAST_STAGE].group;
    tbl_wdata <= {4{scale_code, corr[LAST_STAGE]}};
    tbl_wmask <= 64'hFFFF << {tag[LAST_STAGE].layer, 4'd0};
    done_group <= tag[LAST_STAGE].group;
    done_buffer <= tag[LAST_STAGE].buffer;
  end

endmodule
