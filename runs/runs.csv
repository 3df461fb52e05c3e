run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2
place_01,brc_band,place,-3.1,-8.5,-6.7,0.0988,not run,not recorded
place_01,brc_top,place,-572.8,-2589.9,-17.0,0.0992,not run,not recorded
place_02,brc_band,place,-286.3,-43934.1,-6.5,0.0999,not run,3402.4
place_02,brc_top,place,-501.4,-3723.5,-9.8,0.0989,not run,4621.6
place_03,brc_band,place,-302.6,-44506.6,-7.8,0.1000,not run,3399.0
place_03,brc_top,place,-234.4,-912.7,-10.6,0.0986,not run,4553.8
place_04,brc_band,place,16.5,0.0,-9.5,0.0997,not run,3513.5
place_04,brc_top,place,-15.2,-15.2,-10.4,0.0985,not run,4601.7
place_05,brc_band,place,23.9,0.0,-2.9,0.0995,not run,3514.0
place_05,brc_top,place,4.0,0.0,-10.4,0.0991,not run,4588.0
top_route_01,brc_top,cts,13.9,0.0,-15.7,not run,not run,4521.9
top_route_01,brc_top,grt,11.4,0.0,-20.1,54,not run,4897.5
top_route_01,brc_top,route,14.2,0.0,-18.8,54,not run,4897.5
top_route_02,brc_top,cts,12.2,0.0,-25.4,not run,not run,4601.8
top_route_02,brc_top,grt,18.3,0.0,-26.0,81,not run,5143.6
top_route_02,brc_top,route,13.8,0.0,-27.1,81,not run,5143.6
route_01,brc_band,final,-498.7,-3253.6,-30.0,0,0,3678.5
route_02,brc_band,final,-430.5,-2415.0,3.6,0,0,3744.3
top_route_03,brc_top,cts,17.4,0.0,0.1,not run,not run,4595.2
top_route_03,brc_top,grt,20.8,0.0,-8.0,80,not run,5426.6
top_route_03,brc_top,route,-0.2,-0.3,-2.7,80,not run,5530.6
route_03,brc_band,final,4.2,0.0,3.6,0,0,3739.0
route_04,brc_band,final,4.2,0.0,3.6,0,0,3739.0
top_route_04,brc_top,final,8.8,0.0,5.6,17,0,5234.0
route_05,brc_band,final,4.1,0.0,3.8,0,0,3594.9
top_route_05,brc_top,final,5.0,0.0,1.2,0,0,4653.8
eco_01,brc_top_eco,final,5.0,0.0,2.1,not recorded,0,4665.8
power_01,brc_band,place,8.3,0.0,-4.5,not recorded,not run,3408.3
power_01,brc_band,final,0.5,0.0,1.3,3,0,3467.3
power_01,brc_top_eco,final,13.3,0.0,1.7,not recorded,0,4636.8
spares_01,brc_band,final attempt 1,1.1,0.0,-7.2,not recorded,not run,not recorded
spares_01,brc_band,final attempt 2,2.9,0.0,1.7,not recorded,not run,not recorded
spares_01,brc_band,final attempt 3,5.1,0.0,3.2,not recorded,not run,not recorded
spares_01,brc_band,final,5.8,0.0,4.0,not recorded,0,3504.9
spares_01,brc_top_eco-base,final,11.4,0.0,2.3,not recorded,0,4611.6
eco_02,brc_band_eco,final,5.7,0.0,4.0,not recorded,0,3504.9
eco_02,brc_top_eco,final,11.4,0.0,2.3,not recorded,0,4611.6
layout_06,brc_band,final,5.0,0.0,5.8,not recorded,0,3519.4
layout_06,brc_top,final layout 1,12.9,0.0,-26.9,not recorded,not run,not recorded
layout_06,brc_top,final layout 2,13.9,0.0,0.2,not recorded,not run,not recorded
layout_06,brc_top,final layout 3,13.2,0.0,2.0,not recorded,0,4713.2
signoff_06,brc_band,sign-off (release),5.0,0.0,5.8,not recorded,0,3519.4
signoff_06,brc_top,sign-off (release),13.2,0.0,2.0,not recorded,0,4713.2
layout_07,brc_band,final,2.4,0.0,3.9,not recorded,0,3525.9
layout_07,brc_top,final,12.3,0.0,1.7,not recorded,0,4686.7
signoff_07,brc_band,sign-off (release),2.4,0.0,3.9,not recorded,0,3525.9
signoff_07,brc_top,sign-off (release),12.3,0.0,1.7,not recorded,0,4686.7
layout_08 run 1,brc_top,final,7.2,0.0,1.4,not recorded,not recorded,not recorded
layout_08 run 2,brc_top,final,21.9,0.0,0.5,not recorded,not recorded,not recorded
layout_08 run 3,brc_top,final,21.9,0.0,0.5,not recorded,not recorded,not recorded
layout_08 run 4,brc_top,final,9.6,0.0,-7.6,not recorded,not recorded,not recorded
layout_08 run 5,brc_top,final,9.7,0.0,4.3,not recorded,not recorded,not recorded
layout_08 run 6,brc_top,final,10.3,0.0,3.0,not recorded,0,4658.0
