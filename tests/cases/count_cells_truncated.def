VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noosa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 4 ;
    - u_slice0 noosa_slice + FIXED ( 1000 1000 ) N ;
    - u_pll noosa_pll + FIXED ( 50000 1000 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 60000 5000 ) N ;
