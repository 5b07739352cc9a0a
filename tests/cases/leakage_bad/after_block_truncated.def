VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clu_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
COMPONENTS 9 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 300 0 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 600 0 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLA
