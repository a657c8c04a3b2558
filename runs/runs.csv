level,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice,slice_001,550091c-dirty,place,39.7,0.0,-8.4,,,3278.6
slice,slice_002,550091c-dirty,place,46.4,0.0,-10.5,,,3310.7
slice,slice_003,550091c-dirty,synthesis,5.0,,,,,2652.9
slice,slice_004,550091c-dirty,place,33.7,0.0,-8.2,0,,3233.7
