module eco_case (clk, a, b, scan_en, scan_in, scan_out, y);
  input clk;
  input a;
  input b;
  input scan_en;
  input scan_in;
  output scan_out;
  output y;
  wire n1;
  wire n3;
  wire q1;
  wire q2;

  OR2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \r1$_SDFF_PP0_  (.CLK(clk), .D(n1), .QN(q1));
  INVx1_ASAP7_75t_R g2 (.A(q1), .Y(n3));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(n3), .QN(q2));
  BUFx2_ASAP7_75t_R g3 (.A(q2), .Y(y));
  assign scan_out = 1'b0;
endmodule
