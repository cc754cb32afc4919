module port_wire (clk, d, q_near, q_far);
  input clk;
  input d;
  output q_near;
  output q_far;
  wire near_q;
  wire far_q;
  DFFHQNx1_ASAP7_75t_L near_reg (.CLK(clk), .D(d), .QN(near_q));
  BUFx2_ASAP7_75t_L near_buffer (.A(near_q), .Y(q_near));
  DFFHQNx1_ASAP7_75t_L far_reg (.CLK(clk), .D(d), .QN(far_q));
  BUFx2_ASAP7_75t_L far_buffer (.A(far_q), .Y(q_far));
endmodule
