VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qdc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 2 ;
    - n_sb_valid[0] + NET n_sb_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 20000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 65000 0 ) N ;
END PINS
NETS 2 ;
    - n_sb_valid[0] ( PIN n_sb_valid[0] ) ( flop_a D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
