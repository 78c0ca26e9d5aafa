VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cidr_host ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 36300 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 N DO 1050 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1350 1620 FS DO 1050 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1350 1890 N DO 1050 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1350 2160 FS DO 1050 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1350 2430 N DO 1050 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1350 2700 FS DO 1050 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1350 2970 N DO 1050 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1350 3240 FS DO 1050 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1350 3510 N DO 1050 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1350 3780 FS DO 1050 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1350 4050 N DO 1050 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1350 4320 FS DO 1050 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1350 4590 N DO 1050 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1350 4860 FS DO 1050 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1350 5130 N DO 1050 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1350 5400 FS DO 1050 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1350 5670 N DO 1050 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1350 5940 FS DO 1050 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1350 6210 N DO 1050 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1350 6480 FS DO 1050 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1350 6750 N DO 1050 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1350 7020 FS DO 1050 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1350 7290 N DO 1050 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1350 7560 FS DO 1050 BY 1 STEP 54 0 ;
COMPONENTS 44 ;
    - u_regs.cfg_rdata\[3\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 5130 ) N ;
    - _16789_ AO32x1_ASAP7_75t_R + PLACED ( 14040 6750 ) N ;
    - _16790_ INVx1_ASAP7_75t_SL + PLACED ( 19980 2970 ) N ;
    - input12 BUFx2_ASAP7_75t_R + PLACED ( 24030 4590 ) N ;
    - _16791_ NOR2x1_ASAP7_75t_R + PLACED ( 31050 5670 ) N ;
    - _16792_ OA332x1_ASAP7_75t_L + PLACED ( 32400 6750 ) N ;
    - _28744_ TIEHIx1_ASAP7_75t_L + PLACED ( 26028 6210 ) N ;
    - FILLER_12_40 DECAPx10_ASAP7_75t_SL + PLACED ( 14040 4590 ) N ;
    - FILLER_12_71 FILLERxp5_ASAP7_75t_R + PLACED ( 33048 4590 ) N ;
    - TAP_1036 TAPCELL_ASAP7_75t_R + PLACED ( 1350 4590 ) N ;
    - u_free_tags.u_fifo_sram.u_sram.u_macro fakeregfile_128x64
      + FIXED ( 59940 1350 ) N + HALO 1080 1080 1080 1080 ;
    - spare_g000_flop SDFHx1_ASAP7_75t_R + PLACED ( 17982 1350 ) N ;
    - spare_g000_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 19332 1350 ) N ;
    - spare_g000_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 19656 1350 ) N ;
    - spare_g000_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 19980 1350 ) N ;
    - spare_g000_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 20304 1350 ) N ;
    - spare_g000_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 20628 1350 ) N ;
    - spare_g000_ao22_1 AO22x1_ASAP7_75t_R + PLACED ( 21114 1350 ) N ;
    - spare_g000_inv_0 INVx2_ASAP7_75t_R + PLACED ( 21600 1350 ) N ;
    - spare_g000_inv_1 INVx2_ASAP7_75t_R + PLACED ( 21816 1350 ) N ;
    - spare_g000_buf BUFx4_ASAP7_75t_R + PLACED ( 22032 1350 ) N ;
    - spare_g000_tielo TIELOx1_ASAP7_75t_R + PLACED ( 22410 1350 ) N ;
    - spare_g001_flop SDFHx1_ASAP7_75t_R + PLACED ( 8478 7290 ) N ;
    - spare_g001_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9828 7290 ) N ;
    - spare_g001_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 10152 7290 ) N ;
    - spare_g001_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 10476 7290 ) N ;
    - spare_g001_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 10800 7290 ) N ;
    - spare_g001_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 11124 7290 ) N ;
    - spare_g001_ao22_1 AO22x1_ASAP7_75t_R + PLACED ( 11610 7290 ) N ;
    - spare_g001_inv_0 INVx2_ASAP7_75t_R + PLACED ( 12096 7290 ) N ;
    - spare_g001_inv_1 INVx2_ASAP7_75t_R + PLACED ( 12312 7290 ) N ;
    - spare_g001_buf BUFx4_ASAP7_75t_R + PLACED ( 12528 7290 ) N ;
    - spare_g001_tielo TIELOx1_ASAP7_75t_R + PLACED ( 12906 7290 ) N ;
    - spare_g002_flop SDFHx1_ASAP7_75t_R + PLACED ( 27378 7290 ) N ;
    - spare_g002_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 28728 7290 ) N ;
    - spare_g002_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 29052 7290 ) N ;
    - spare_g002_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 29376 7290 ) N ;
    - spare_g002_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 29700 7290 ) N ;
    - spare_g002_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 30024 7290 ) N ;
    - spare_g002_ao22_1 AO22x1_ASAP7_75t_R + PLACED ( 30510 7290 ) N ;
    - spare_g002_inv_0 INVx2_ASAP7_75t_R + PLACED ( 30996 7290 ) N ;
    - spare_g002_inv_1 INVx2_ASAP7_75t_R + PLACED ( 31212 7290 ) N ;
    - spare_g002_buf BUFx4_ASAP7_75t_R + PLACED ( 31428 7290 ) N ;
    - spare_g002_tielo TIELOx1_ASAP7_75t_R + PLACED ( 31806 7290 ) N ;
END COMPONENTS
PINS 1 ;
    - bist_cmd[0] + NET bist_cmd[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - bist_cmd[0] ( PIN bist_cmd[0] ) ( input12 A ) + USE SIGNAL
      + ROUTED M3 ( 24165 4725 ) ( * 9405 )
      NEW M2 ( 24165 4725 ) VIA23 ;
    - _00001_ ( input12 Y ) ( _16790_ A ) ( u_regs.cfg_rdata\[3\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - spare_g000_lo
      ( spare_g000_tielo L ) ( spare_g000_flop CLK ) ( spare_g000_flop D ) ( spare_g000_flop SE ) ( spare_g000_flop SI ) ( spare_g000_nand2_0 A )
      ( spare_g000_nand2_0 B ) ( spare_g000_nand2_1 A ) ( spare_g000_nand2_1 B ) ( spare_g000_nor2_0 A ) ( spare_g000_nor2_0 B ) ( spare_g000_nor2_1 A )
      ( spare_g000_nor2_1 B ) ( spare_g000_ao22_0 A1 ) ( spare_g000_ao22_0 A2 ) ( spare_g000_ao22_0 B1 ) ( spare_g000_ao22_0 B2 ) ( spare_g000_ao22_1 A1 )
      ( spare_g000_ao22_1 A2 ) ( spare_g000_ao22_1 B1 ) ( spare_g000_ao22_1 B2 ) ( spare_g000_inv_0 A ) ( spare_g000_inv_1 A ) ( spare_g000_buf A ) + USE SIGNAL ;
    - spare_g001_lo
      ( spare_g001_tielo L ) ( spare_g001_flop CLK ) ( spare_g001_flop D ) ( spare_g001_flop SE ) ( spare_g001_flop SI ) ( spare_g001_nand2_0 A )
      ( spare_g001_nand2_0 B ) ( spare_g001_nand2_1 A ) ( spare_g001_nand2_1 B ) ( spare_g001_nor2_0 A ) ( spare_g001_nor2_0 B ) ( spare_g001_nor2_1 A )
      ( spare_g001_nor2_1 B ) ( spare_g001_ao22_0 A1 ) ( spare_g001_ao22_0 A2 ) ( spare_g001_ao22_0 B1 ) ( spare_g001_ao22_0 B2 ) ( spare_g001_ao22_1 A1 )
      ( spare_g001_ao22_1 A2 ) ( spare_g001_ao22_1 B1 ) ( spare_g001_ao22_1 B2 ) ( spare_g001_inv_0 A ) ( spare_g001_inv_1 A ) ( spare_g001_buf A ) + USE SIGNAL ;
    - spare_g002_lo
      ( spare_g002_tielo L ) ( spare_g002_flop CLK ) ( spare_g002_flop D ) ( spare_g002_flop SE ) ( spare_g002_flop SI ) ( spare_g002_nand2_0 A )
      ( spare_g002_nand2_0 B ) ( spare_g002_nand2_1 A ) ( spare_g002_nand2_1 B ) ( spare_g002_nor2_0 A ) ( spare_g002_nor2_0 B ) ( spare_g002_nor2_1 A )
      ( spare_g002_nor2_1 B ) ( spare_g002_ao22_0 A1 ) ( spare_g002_ao22_0 A2 ) ( spare_g002_ao22_0 B1 ) ( spare_g002_ao22_0 B2 ) ( spare_g002_ao22_1 A1 )
      ( spare_g002_ao22_1 A2 ) ( spare_g002_ao22_1 B1 ) ( spare_g002_ao22_1 B2 ) ( spare_g002_inv_0 A ) ( spare_g002_inv_1 A ) ( spare_g002_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
