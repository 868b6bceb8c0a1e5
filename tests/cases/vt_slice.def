VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noosa_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1620 ) ;
COMPONENTS 14 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 702 540 ) N ;
    - u_c INVx1_ASAP7_75t_L + PLACED ( 864 540 ) N ;
    - u_d INVx1_ASAP7_75t_L + PLACED ( 1026 540 ) N ;
    - u_e BUFx2_ASAP7_75t_L + PLACED ( 1188 540 ) N ;
    - u_f BUFx2_ASAP7_75t_L + PLACED ( 1458 540 ) N ;
    - u_g DFFHQNx1_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
    - u_h DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 810 ) FS ;
    - u_i INVx1_ASAP7_75t_L + PLACED ( 1728 540 ) N ;
    - u_j INVx1_ASAP7_75t_L + PLACED ( 1890 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2052 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 2268 540 ) N ;
    - u_memory fakeram7_256x32 + FIXED ( 0 2000 ) N ;
END COMPONENTS
END DESIGN
