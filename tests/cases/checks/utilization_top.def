# Deliberately bad input: a top with SLVT cells only and four SRAMs that do
# not fit its center region, used with utilization_band.def.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122000 34000 ) ;
COMPONENTS 16 ;
    - u_band0 brc_band + FIXED ( 0 2000 ) N ;
    - u_band1 brc_band + FIXED ( 12000 2000 ) N ;
    - u_band2 brc_band + FIXED ( 24000 2000 ) N ;
    - u_band3 brc_band + FIXED ( 36000 2000 ) N ;
    - u_band4 brc_band + FIXED ( 74000 2000 ) FN ;
    - u_band5 brc_band + FIXED ( 86000 2000 ) FN ;
    - u_band6 brc_band + FIXED ( 98000 2000 ) FN ;
    - u_band7 brc_band + FIXED ( 110000 2000 ) FN ;
    - u_sram0 fakeregfile_64x64 + FIXED ( 48000 2000 ) FN ;
    - u_sram1 fakeregfile_64x64 + FIXED ( 56000 2000 ) N ;
    - u_sram2 fakeregfile_64x64 + FIXED ( 60000 2000 ) FN ;
    - u_sram3 fakeregfile_64x64 + FIXED ( 64000 2000 ) N ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 50000 2000 ) N ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 51080 2000 ) N ;
    - u2 INVx1_ASAP7_75t_SL + PLACED ( 52160 2000 ) N ;
    - u3 INVx1_ASAP7_75t_SL + PLACED ( 53240 2000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
