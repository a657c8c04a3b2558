level,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice,slice_001,550091c-dirty,place,39.7,0.0,-8.4,,,3278.6
slice,slice_002,550091c-dirty,place,46.4,0.0,-10.5,,,3310.7
slice,slice_003,550091c-dirty,synthesis,5.0,,,,,2652.9
slice,slice_004,550091c-dirty,place,33.7,0.0,-8.2,0,,3233.7
indexer,indexer_001,550091c-dirty,place,-308.3,-6995.0,-9.5,,,4994.4
indexer,indexer_002,550091c-dirty,place,11.6,0.0,-9.3,65,,5066.8
indexer,indexer_003,1c9629e-dirty,place,-17.9,-22.3,-10.1,103,,5205.0
indexer,indexer_004,47f6915-dirty,place,-59.3,-458.0,-9.2,107,,5165.0
indexer,indexer_005,47f6915-dirty,place,5.7,0.0,-10.3,95,,5218.7
indexer,indexer_006,47f6915-dirty,place,-18.3,-123.9,-9.4,100,,5208.1
slice,slice_005,47f6915-dirty,stitch,50.9,0.0,-8.7,,,3245.2
slice,slice_005,47f6915-dirty,cts,0.4,0.0,3.0,,,3770.9
slice,slice_006,47f6915-dirty,global_route,21.2,0.0,3.4,0,,3873.1
slice,slice_006,47f6915-dirty,signoff,67.1,0.0,8.8,0,0,3873.1
indexer,indexer_007,c827db0-dirty,scan,-20.5,-165.6,-4.0,,,5930.0
indexer,indexer_007,c827db0-dirty,cts,-129.0,-19524.1,1.7,,,7281.7
indexer,indexer_007,c827db0-dirty,global_route,-40.4,-3221.4,2.7,0,,7697.4
indexer,indexer_007,c827db0-dirty,final,76.6,0.0,-33.5,0,0,29790.3
