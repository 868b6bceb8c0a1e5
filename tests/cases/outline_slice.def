VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noosa_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 1620 540 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 1728 540 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_L + PLACED ( 1620 810 ) FS ;
    - FILLER_3 FILLER_ASAP7_75t_L + PLACED ( 1728 810 ) FS ;
END COMPONENTS
END DESIGN
