VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 300000 ) ;
COMPONENTS 3 ;
    - u_pll noosa_pll + FIXED ( 13068 123660 ) N ;
    - in_halo INVx1_ASAP7_75t_L + PLACED ( 58000 150120 ) N ;
    - outside INVx1_ASAP7_75t_L + PLACED ( 80000 150120 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 30000 1080 ) ( 30000 290000 )
      NEW M7 544 + SHAPE STRIPE ( 90000 1080 ) ( 90000 290000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 2000 + SHAPE STRIPE ( 1300 130660 ) ( 53068 130660 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 100000 ) ( 130000 100000 ) ;
END SPECIALNETS
NETS 2 ;
    - stray ( in_halo A ) ( outside Y )
      + ROUTED M3 ( 58500 150300 ) ( 58500 140000 ) VIA23 ;
    - ref_clk ( u_pll REF_CLK ) ( outside A )
      + ROUTED M5 ( 53050 140900 ) ( 70000 140900 ) ;
END NETS
END DESIGN
