VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uoc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 430000 280000 ) ;
COMPONENTS 6 ;
    - u_bank0 uoc_bank + FIXED ( 0 150940 ) N ;
    - u_bank1 uoc_bank + FIXED ( 262978 150940 ) FN ;
    - u_bank2 uoc_bank + FIXED ( 0 0 ) N ;
    - u_bank3 uoc_bank + FIXED ( 262978 0 ) S ;
    - u_scan0 SDFHx1_ASAP7_75t_R + PLACED ( 200000 140000 ) N ;
    - u_scan1 SDFHx1_ASAP7_75t_R + PLACED ( 210000 140000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 215000 280000 ) S ;
    - fetch_valid + NET fetch_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 216000 280000 ) S ;
    - build_valid + NET build_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 215000 0 ) N ;
    - uop_valid + NET uop_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 140 ) + PLACED ( 430000 140000 ) W ;
    - snoop_ack + NET snoop_ack + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 140 ) + PLACED ( 430000 141000 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 140 ) + PLACED ( 0 139000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 140 ) + PLACED ( 0 140000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 140 ) + PLACED ( 0 141000 ) E ;
END PINS
END DESIGN
