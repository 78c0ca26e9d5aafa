# ============================================================================
# partition_slvt_heavy.def  Small partition with too many SLVT cells
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cidr_host ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;

COMPONENTS 6 ;
    - u_sram fakeregfile_128x64 + FIXED ( 1080 5400 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 1350 1350 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 1566 1350 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 1998 1350 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 1350 1620 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1350 1890 ) N ;
END COMPONENTS

END DESIGN
