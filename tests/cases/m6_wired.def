VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noosa_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
TRACKS X 60 DO 208 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 5000 5000 ) N ;
    - xo_valid + NET xo_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 2000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 0 ) ( 10000 4000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M6 288 + SHAPE STRIPE ( 0 5000 ) ( 10000 5000 )
      NEW M6 7000 + SHAPE STRIPE ( 0 3500 ) ( 10000 3500 )
      NEW M5 120 + SHAPE STRIPE ( 2000 0 ) ( 2000 10000 ) + USE POWER ;
END SPECIALNETS
NETS 1 ;
    - net_a ( u_a Y ) ( u_b A )
      + ROUTED M5 ( 1000 6000 ) ( * 8016 ) VIA56
      NEW M6 ( 1000 8016 ) ( 4000 * ) ;
END NETS
END DESIGN
