VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - _1_ NAND2xp5_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 9000 0 ) N ;
END COMPONENTS
END DESIGN
