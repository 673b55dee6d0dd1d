module bf_tile(clk, d, q);
  input clk;
  input d;
  output q;
  wire first;
  wire clock_leaf;
  BUFx4_ASAP7_75t_R clkbuf_0_clk (
    .A(clk),
    .Y(clock_leaf)
  );
  DFFHQNx1_ASAP7_75t_R \u_lane.first$_DFF_P_  (
    .CLK(clock_leaf),
    .D(d),
    .QN(first)
  );
  DFFHQNx1_ASAP7_75t_R \u_lane.second$_DFF_P_  (
    .CLK(clock_leaf),
    .D(first),
    .QN(q)
  );
endmodule
