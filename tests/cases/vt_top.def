VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noosa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 19 ;
    - u_pll noosa_pll + FIXED ( 1000 20000 ) N ;
    - u_slice0 noosa_slice + FIXED ( 10000 30000 ) N ;
    - u_slice1 noosa_slice + FIXED ( 30000 30000 ) N ;
    - u_slice2 noosa_slice + FIXED ( 50000 30000 ) N ;
    - u_slice3 noosa_slice + FIXED ( 70000 30000 ) N ;
    - u_slice4 noosa_slice + FIXED ( 10000 0 ) FS ;
    - u_slice5 noosa_slice + FIXED ( 30000 0 ) FS ;
    - u_slice6 noosa_slice + FIXED ( 50000 0 ) FS ;
    - u_slice7 noosa_slice + FIXED ( 70000 0 ) FS ;
    - u_xbar_0 INVx1_ASAP7_75t_SL + PLACED ( 10000 20000 ) N ;
    - u_xbar_1 INVx1_ASAP7_75t_L + PLACED ( 10162 20000 ) N ;
    - u_xbar_2 INVx1_ASAP7_75t_L + PLACED ( 10324 20000 ) N ;
    - u_xbar_3 INVx1_ASAP7_75t_L + PLACED ( 10486 20000 ) N ;
    - u_xbar_4 BUFx2_ASAP7_75t_L + PLACED ( 10648 20000 ) N ;
    - u_alloc_0 BUFx2_ASAP7_75t_L + PLACED ( 10918 20000 ) N ;
    - u_alloc_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 11188 20000 ) N ;
    - u_alloc_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 12268 20000 ) N ;
    - u_cfg_0 INVx1_ASAP7_75t_L + PLACED ( 13348 20000 ) N ;
    - u_cfg_1 INVx1_ASAP7_75t_L + PLACED ( 13510 20000 ) N ;
END COMPONENTS
END DESIGN
