// Small layout netlist for the power breakdown self-test
module case_top (clk, a, y);
  input clk;
  input a;
  output y;
  wire clk_leaf;
  wire q0;
  wire q1;
  wire a_late;
  wire n1;
  BUFx4_ASAP7_75t_L clkbuf_leaf_0_clk (.A(clk), .Y(clk_leaf));
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk_leaf), .D(a_late), .SE(a), .SI(a), .QN(q0));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk_leaf), .D(n1), .SE(a), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R hold1 (.A(a), .Y(a_late));
  NAND2xp5_ASAP7_75t_R _1_ (.A(q0), .B(q1), .Y(n1));
  BUFx2_ASAP7_75t_R output1 (.A(q1), .Y(y));
endmodule
