run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2
place_01,brc_band,place,-3.1,-8.5,-6.7,0.0988,not run,not recorded
place_01,brc_top,place,-572.8,-2589.9,-17.0,0.0992,not run,not recorded
place_02,brc_band,place,-286.3,-43934.1,-6.5,0.0999,not run,3402.4
place_02,brc_top,place,-501.4,-3723.5,-9.8,0.0989,not run,4621.6
place_03,brc_band,place,-302.6,-44506.6,-7.8,0.1000,not run,3399.0
place_03,brc_top,place,-234.4,-912.7,-10.6,0.0986,not run,4553.8
