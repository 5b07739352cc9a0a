VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 10 ;
    - u_chan0 clu_channel + FIXED ( 1000 10000 ) N ;
    - u_chan1 clu_channel + FIXED ( 21000 10000 ) N ;
    - u_ram fakeram_256x128 + FIXED ( 1000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 20000 0 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 20300 0 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 20300 270 ) FS ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 21000 0 ) N ;
    - u_buf_2 BUFx3_ASAP7_75t_SL + PLACED ( 22000 0 ) N ;
    - u_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 22500 0 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 23000 0 ) N ;
END COMPONENTS
END DESIGN
