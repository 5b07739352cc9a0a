VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clu_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 98000 72000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1774 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1774 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 1080 70470 N DO 1774 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 20000 1080 ) FS ;
    - last SDFHx1_ASAP7_75t_L + PLACED ( 40000 1080 ) FS ;
    - stray SDFHx1_ASAP7_75t_L + PLACED ( 60000 1350 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 49020 71904 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 2028 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 96012 96 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 10020 96 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -144 -500 ) ( 144 500 )
        + FIXED ( 48000 36000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 36000 ) ( 96920 36000 )
      + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( first CLK ) ( last CLK ) ( stray CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - chain_link ( first QN ) ( last SI ) + USE SIGNAL ;
    - chain_end ( last QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
