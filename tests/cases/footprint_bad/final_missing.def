VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN footprint_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_buf_0 TESTBUF_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_delay\[3\] TESTBUF_ASAP7_75t_L
      + SOURCE NETLIST
      + PLACED ( 1080 1350 ) FS ;
    - u_ram fakeram_256x128 + FIXED ( 4000 4000 ) N ;
END COMPONENTS
END DESIGN
