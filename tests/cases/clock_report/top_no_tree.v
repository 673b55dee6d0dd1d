module essence_bf(clk, d, q);
  input clk;
  input d;
  output q;
  wire first;
  DFFHQNx1_ASAP7_75t_R \u_feeder.first$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .QN(first)
  );
  DFFHQNx1_ASAP7_75t_R \u_feeder.second$_DFF_P_  (
    .CLK(clk),
    .D(first),
    .QN(q)
  );
endmodule
