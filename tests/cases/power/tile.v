module qdc_tile(core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire gated;
  wire gated_buffered;
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(core_clk),
    .ENA(d),
    .SE(d),
    .GCLK(gated));
  BUFx4_ASAP7_75t_R clock_buffer (.A(gated),
    .Y(gated_buffered));
  SDFHx1_ASAP7_75t_R \count[0]$_DFF_P_  (.CLK(gated_buffered),
    .D(d),
    .SE(d),
    .SI(d),
    .QN(q));
endmodule
