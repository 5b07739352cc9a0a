VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clu_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
COMPONENTS 9 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 300 0 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 600 0 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_ao_0 AO22x1_ASAP7_75t_SL + PLACED ( 3500 0 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 4000 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 4100 0 ) N ;
END COMPONENTS
END DESIGN
