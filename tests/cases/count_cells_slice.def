VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noosa_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - u_ram fakeram_256x64 + FIXED ( 1000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - u_inv INVx1_ASAP7_75t_L
      + PLACED ( 6000 5000 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 7000 5000 ) N ;
END COMPONENTS
END DESIGN
