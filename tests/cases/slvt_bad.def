VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 6000 270 ) FS ;
    - u_ram fakeram_256x128 + FIXED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
