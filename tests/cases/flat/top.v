module unit (clk,
    tck,
    d,
    q);
 input clk;
 input tck;
 input d;
 output q;

 wire gated;
 wire n1;
 wire spare_g000_lo;

 ICGx1_ASAP7_75t_L u_gate (.CLK(clk),
    .ENA(d),
    .SE(1'b0),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R \u_top.first$_DFF_P_  (.CLK(gated),
    .D(d),
    .QN(n1));
 SDFHx1_ASAP7_75t_R \u_top.second$_DFF_P_  (.CLK(clk),
    .D(n1),
    .QN(q));
 DFFASRHQNx1_ASAP7_75t_R \u_tap.state$_DFF_P_  (.CLK(tck),
    .D(d));
 TIELOx1_ASAP7_75t_R spare_g000_tielo (.L(spare_g000_lo));
 SDFHx1_ASAP7_75t_R spare_g000_flop (.CLK(spare_g000_lo),
    .D(spare_g000_lo),
    .SE(spare_g000_lo),
    .SI(spare_g000_lo));
 fakeregfile_128x64 \u_top.u_sram  (.wclk(clk),
    .rclk(clk));
 part u_part0 (.clk(clk),
    .d(d));
 part u_part1 (.clk(clk),
    .d(d));
endmodule
