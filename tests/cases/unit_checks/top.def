# ============================================================================
# top.def  Small top with four partitions
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cidr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 21600 ) ;

COMPONENTS 9 ;
    - u_host0 cidr_host + FIXED ( 1080 10800 ) N ;
    - u_host1 cidr_host + FIXED ( 13500 10800 ) N ;
    - u_host2 cidr_host + FIXED ( 25920 10800 ) N ;
    - u_host3 cidr_host + FIXED ( 38340 10800 ) N ;
    - u_sram fakeregfile_128x64 + FIXED ( 1080 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1350 8100 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 1566 8100 ) N ;
    - u_nor NOR2x1_ASAP7_75t_L + PLACED ( 1998 8100 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 2430 8100 ) N ;
END COMPONENTS

END DESIGN
