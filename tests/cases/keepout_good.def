VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 300000 ) ;
COMPONENTS 2 ;
    - u_pll noosa_pll + FIXED ( 13068 123660 ) N ;
    - outside INVx1_ASAP7_75t_L + PLACED ( 80000 150120 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 70000 1080 ) ( 70000 290000 )
      NEW M7 544 + SHAPE STRIPE ( 90000 1080 ) ( 90000 290000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 2000 + SHAPE STRIPE ( 1300 130660 ) ( 53068 130660 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 100000 ) ( 130000 100000 ) ;
END SPECIALNETS
NETS 2 ;
    - stray ( outside Y )
      + ROUTED M3 ( 80000 150300 ) ( 80000 140000 ) ;
    - ref_clk ( u_pll REF_CLK ) ( outside A )
      + ROUTED M5 ( 53050 140900 ) ( 70000 140900 ) ;
END NETS
END DESIGN
