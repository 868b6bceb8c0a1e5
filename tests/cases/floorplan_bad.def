VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noosa_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 106272 128250 ) ;
ROW ROW_0 asap7sc7p5t 19818 1080 N DO 1234 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 19818 1350 FS DO 1234 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 2004 STEP 64 LAYER M6 ;
COMPONENTS 12 ;
    - u_qm.g_pair\[0\].u_bank_first.u_ram fakeram_256x64 + FIXED ( 1080 1104 ) N ;
    - u_qm.g_pair\[0\].u_bank_second.u_ram fakeram_256x64 + FIXED ( 1080 43104 ) FN ;
    - u_qm.g_pair\[0\].u_link.u_ram fakeram7_256x32 + FIXED ( 1080 85104 ) FN ;
    - u_qm.g_pair\[1\].u_bank_first.u_ram fakeram_256x64 + FIXED ( 60000 1104 ) N ;
    - u_qm.g_pair\[1\].u_bank_second.u_ram fakeram_256x64 + FIXED ( 88472 43104 ) N ;
    - u_qm.g_pair\[1\].u_link.u_ram fakeram7_256x32 + FIXED ( 96832 85104 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 31000 1080 ) N ;
    - flop_c SDFHx1_ASAP7_75t_L + PLACED ( 32000 1080 ) N ;
    - flop_d DFFHQNx1_ASAP7_75t_L + PLACED ( 33000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 19818 1080 ) N ;
    - tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 34000 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -250 ) ( 24 250 )
        + FIXED ( 20000 0 ) N ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
    - xo_valid + NET xo_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 128208 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43000 42 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 0 ) ( 106272 20000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 10177 ) ( 105192 10177 )
      NEW M7 288 + SHAPE STRIPE ( 1080 60177 ) ( 105192 60177 ) ;
END SPECIALNETS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - chain_b ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( tie_0 L ) + USE SIGNAL ;
    - xo_valid ( PIN xo_valid ) ( flop_c QN ) + USE SIGNAL
      + ROUTED M7 ( 50000 100000 ) ( 50000 128208 ) ;
END NETS
END DESIGN
