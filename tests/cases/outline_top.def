VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noosa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 10000 ) ;
COMPONENTS 9 ;
    - u_pll noosa_pll + FIXED ( 0 3000 ) N ;
    - u_slice0 noosa_slice + FIXED ( 10000 6000 ) N ;
    - u_slice1 noosa_slice + FIXED ( 19240 6000 ) N ;
    - u_slice2 noosa_slice + FIXED ( 28480 6000 ) N ;
    - u_slice3 noosa_slice + FIXED ( 37720 6000 ) N ;
    - u_slice4 noosa_slice + FIXED ( 10000 1000 ) FS ;
    - u_slice5 noosa_slice + FIXED ( 19240 1000 ) FS ;
    - u_slice6 noosa_slice + FIXED ( 28480 1000 ) FS ;
    - u_slice7 noosa_slice + FIXED ( 37720 1000 ) FS ;
END COMPONENTS
END DESIGN
