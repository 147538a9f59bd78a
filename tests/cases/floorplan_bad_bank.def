VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lock_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 9000 0 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 30000 270 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_edge fakeregfile_128x64 + FIXED ( 0 0 ) N ;
- u_turned fakeregfile_128x64 + FIXED ( 20000 0 ) E ;
- u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 19800 1000 ) N ;
- u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 40000 270 ) FS ;
- u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 270 ) FS ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 30000 270 ) FS ;
END COMPONENTS
PINS 4 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 20000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 20000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 21000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 22000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 288 + SHAPE STRIPE ( 1000 0 ) ( 1000 40000 ) ;
END SPECIALNETS
NETS 4 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) + USE SIGNAL ;
- chain_0 ( u_flop0 QN ) ( u_flop1 SI ) + USE SIGNAL ;
- scan_out[0] ( u_flop1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
END NETS
END DESIGN
