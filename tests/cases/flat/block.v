module part (clk,
    d);
 input clk;
 input d;

 wire n1;
 wire spare_g003_lo;

 SDFHx1_ASAP7_75t_R \u_first$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(n1));
 SDFHx2_ASAP7_75t_L \u_second$_DFF_P_  (.CLK(clk),
    .D(n1));
 TIELOx1_ASAP7_75t_R spare_g003_tielo (.L(spare_g003_lo));
 SDFHx1_ASAP7_75t_R spare_g003_flop (.CLK(spare_g003_lo),
    .D(spare_g003_lo),
    .SE(spare_g003_lo),
    .SI(spare_g003_lo));
 fakeregfile_128x64 \u_buffer.u_macro  (.wclk(clk),
    .rclk(clk));
endmodule
