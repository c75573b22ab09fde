module qdc_top(core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R \u_hold.state$_DFF_P_  (.CLK(core_clk),
    .D(a),
    .QN(n1));
  BUFx2_ASAP7_75t_R output_buffer (.A(n1),
    .Y(y));
  qdc_tile \g_column[0].u_tile  (.core_clk(core_clk),
    .d(n1),
    .q(n2));
endmodule
