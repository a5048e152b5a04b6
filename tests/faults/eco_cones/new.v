// ===========================================================================
// new.v    changed netlist of the eco_cones fault
// ===========================================================================
module top(clk, a, b, c, q1, q2);
  input clk;
  input a;
  input [15:0] b;
  input c;
  output q1;
  output q2;
  wire w0, w1, w2, w3, all, x, abuf, d2;
  AND4x1_ASAP7_75t_R g0 (.A(b[0]), .B(b[1]), .C(b[2]), .D(b[3]), .Y(w0));
  AND4x1_ASAP7_75t_R g1 (.A(b[4]), .B(b[5]), .C(b[6]), .D(b[7]), .Y(w1));
  AND4x1_ASAP7_75t_R g2 (.A(b[8]), .B(b[9]), .C(b[10]), .D(b[11]), .Y(w2));
  AND4x1_ASAP7_75t_R g3 (.A(b[12]), .B(b[13]), .C(b[14]), .D(b[15]), .Y(w3));
  AND4x1_ASAP7_75t_R g4 (.A(w0), .B(w1), .C(w2), .D(w3), .Y(all));
  OR2x2_ASAP7_75t_R g5 (.A(a), .B(all), .Y(x));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(x), .QN(q1));
  BUFx2_ASAP7_75t_R n1 (.A(a), .Y(abuf));
  AND2x2_ASAP7_75t_R n2 (.A(abuf), .B(c), .Y(d2));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(d2), .QN(q2));
endmodule
