# ============================================================================
# partition_spares.def  SLVT-heavy partition that spares would dilute
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cidr_host ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;

COMPONENTS 12 ;
    - u_sram fakeregfile_128x64 + FIXED ( 1080 5400 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 1350 1350 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 1566 1350 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 1998 1350 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 1350 1620 ) FS ;
    - spare_g000_flop SDFHx1_ASAP7_75t_R + PLACED ( 2700 1620 ) FS ;
    - spare_g000_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 2700 1350 ) N ;
    - spare_g000_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 3024 1350 ) N ;
    - spare_g000_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 3348 1350 ) N ;
    - spare_g000_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 3672 1350 ) N ;
    - spare_g000_tielo TIELOx1_ASAP7_75t_R + PLACED ( 3996 1350 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1350 1890 ) N ;
END COMPONENTS

END DESIGN
