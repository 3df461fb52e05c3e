# Deliberately bad input: a partition placement that misses the floorplan and
# scan targets (a lane pin on the east edge, a pin on M6, a wire on M7, a cell
# outside the core, a plain flop, one chain without a lockup latch and seven
# chains missing), for the floorplan check to fail on.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brc_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 1350 0 ) N ;
    - flop_c DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 270 ) FS ;
    - buffer_a BUFx2_ASAP7_75t_L + PLACED ( 11000 0 ) N ;
END COMPONENTS
PINS 4 ;
    - lane_data[0] + NET lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 10758 540 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 10758 300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 10758 800 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 1038 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - link_a ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - wire_c ( flop_c QN ) ( buffer_a A ) + USE SIGNAL
      + ROUTED M7 ( 2800 400 ) ( 11100 400 ) ;
END NETS
END DESIGN
