module vt_share_case (a, y);
 input a;
 output y;
 wire [6:0] n;

 TAPCELL_ASAP7_75t_SL tap_0 ();
 INVx2_ASAP7_75t_SL u_0 (.A(a), .Y(n[0]));
 INVx2_ASAP7_75t_SL u_1 (.A(n[0]), .Y(n[1]));
 BUFx2_ASAP7_75t_SL u_2 (.A(n[1]), .Y(n[2]));
 BUFx2_ASAP7_75t_L u_3 (.A(n[2]), .Y(n[3]));
 BUFx2_ASAP7_75t_R u_4 (.A(n[3]), .Y(n[4]));
 BUFx2_ASAP7_75t_R u_5 (.A(n[4]), .Y(n[5]));
 BUFx2_ASAP7_75t_R u_6 (.A(n[5]), .Y(n[6]));
 BUFx2_ASAP7_75t_R u_7 (.A(n[6]), .Y(y));
endmodule
