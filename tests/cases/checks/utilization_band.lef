# Deliberately bad input: a small stand-in for the partition's abstract, used
# with utilization_band.def and utilization_top.def.
VERSION 5.8 ;
MACRO brc_band
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 30 ;
END brc_band
END LIBRARY
