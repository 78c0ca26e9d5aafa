module part (clk,
    d);
 input clk;
 input d;

 wire n1;

 SDFHx1_ASAP7_75t_R \u_first$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(n1));
 SDFHx2_ASAP7_75t_L \u_second$_DFF_P_  (.CLK(clk),
    .D(n1));
 fakeregfile_128x64 \u_buffer.u_macro  (.wclk(clk),
    .rclk(clk));
endmodule
