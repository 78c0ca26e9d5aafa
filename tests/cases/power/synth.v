// Synthesized netlist of the self-test case, before the layout's cells
module case_top (clk, a, y);
  input clk;
  input a;
  output y;
  wire q0;
  wire q1;
  wire n1;
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(a), .SE(a), .SI(a), .QN(q0));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(n1), .SE(a), .SI(q0), .QN(q1));
  NAND2xp5_ASAP7_75t_R _1_ (.A(q0), .B(q1), .Y(n1));
  BUFx2_ASAP7_75t_R output1 (.A(q1), .Y(y));
endmodule
