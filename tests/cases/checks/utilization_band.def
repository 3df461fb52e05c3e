# Deliberately bad input: a partition whose cells are mostly SLVT and that
# fills a tenth of its rows, for the SLVT and utilization check to fail on.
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
COMPONENTS 10 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u2 INVx1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u3 INVx1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - u4 INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
    - u5 INVx1_ASAP7_75t_SL + PLACED ( 1080 270 ) FS ;
    - u6 INVx1_ASAP7_75t_SL + PLACED ( 2160 270 ) FS ;
    - u7 INVx1_ASAP7_75t_SL + PLACED ( 3240 270 ) FS ;
    - u8 INVx1_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - u9 INVx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
