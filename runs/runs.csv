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
slice,slice_007,8dafb0a,place,60.4,0.0,-8.4,,,3271.9
slice,slice_007,8dafb0a,cts,1.2,0.0,4.6,,,3758.4
slice,slice_007,8dafb0a,global_route,20.6,0.0,4.6,0,,3839.1
slice,slice_007,8dafb0a,signoff,68.6,0.0,9.7,0,0,3839.1
indexer,indexer_008,256018f-dirty,place,-23.6,-70.7,-10.0,,,5240.9
indexer,indexer_008,256018f-dirty,cts,-165.3,-38675.4,-6.6,,,7113.3
indexer,indexer_008,256018f-dirty,global_route,-101.7,-22092.8,-5.9,0,,8176.7
indexer,indexer_009,256018f-dirty,place,-56.5,-432.8,-9.5,,,5196.5
indexer,indexer_009,256018f-dirty,cts,-89.8,-10044.2,0.3,,,6892.4
indexer,indexer_009,256018f-dirty,global_route,1.2,0.0,3.2,0,,7574.5
indexer,indexer_009,256018f-dirty,signoff_slack,83.6,0.0,8.2,0,,7574.5
indexer,indexer_010,49e49ce,place,22.2,0.0,-10.9,,,5187.2
indexer,indexer_010,49e49ce,cts,-80.1,-2024.9,0.8,,,6796.1
indexer,indexer_010,49e49ce,global_route,19.5,0.0,3.2,0,,7575.1
indexer,indexer_011,8dafb0a-dirty,place,-3.0,-3.0,-9.4,,,5203.8
indexer,indexer_011,8dafb0a-dirty,cts,-231.6,-55122.4,0.5,,,6961.4
indexer,indexer_011,8dafb0a-dirty,global_route,-129.1,-19363.5,2.6,0,,7712.6
indexer,indexer_011,8dafb0a-dirty,signoff_slack,-23.8,-213.2,8.3,0,,7712.6
indexer,indexer_012,ed33e54,place,-307.5,-79906.9,-9.3,,,5384.2
indexer,indexer_012,ed33e54,cts,-360.8,-163839.7,1.2,,,7139.8
indexer,indexer_012,ed33e54,global_route,-130.3,-61663.5,3.5,0,,7921.0
indexer,indexer_013,ed33e54-dirty,place,-78.8,-689.6,-9.5,,,5403.7
indexer,indexer_013,ed33e54-dirty,cts,-98.8,-2553.5,1.8,,,7264.1
indexer,indexer_013,ed33e54-dirty,global_route,-245.6,-1697.1,-27.4,2,,7631.7
indexer,indexer_013,ed33e54-dirty,route,,,,2,16,7631.7
indexer,indexer_014,bc23a7c,place,52.4,0.0,-9.5,,,5437.0
indexer,indexer_014,bc23a7c,cts,-79.1,-2215.2,1.5,,,7087.9
indexer,indexer_014,bc23a7c,global_route,-1.2,-3.4,3.9,0,,7650.2
indexer,indexer_014,bc23a7c,signoff_slack,88.2,0.0,8.5,0,0,7650.2
indexer,indexer_014,4805df1,signoff,88.2,0.0,8.5,0,0,7650.2
slice,slice_008,93fbc30,signoff,58.4,0.0,9.1,0,0,3883.1
indexer,indexer_015,4400364,place,39.9,0.0,-9.2,,,5431.9
indexer,indexer_015,4400364,cts,-3.1,-3.1,-14.5,,,7163.0
indexer,indexer_015,4400364,global_route,-19.9,-37.5,1.6,0,,7609.4
indexer,indexer_015,4400364,signoff_slack,88.1,0.0,8.4,0,0,7609.4
indexer,indexer_015,945f62c,signoff,88.1,0.0,8.4,0,0,7609.4
indexer,indexer_016,0298e19,place,-6.7,-11.4,-9.3,,,5426.3
indexer,indexer_016,0298e19,cts,1.2,0.0,-13.6,,,7081.3
indexer,indexer_016,0298e19,global_route,-45.1,-587.7,3.7,0,,7832.3
indexer,indexer_016,0298e19,route,,,,0,0,7832.3
indexer,indexer_016,0298e19,final,28.8,0.0,4.0,0,0,7832.3
indexer,indexer_016,0298e19,signoff,97.0,0.0,9.1,0,0,7832.3
slice,slice_008,0298e19,signoff,58.4,0.0,9.1,0,0,3883.1
slice,slice_009,f9b1095,place,43.3,0.0,-8.4,,,3284.3
slice,slice_009,f9b1095,cts,-7.9,-7.9,3.5,,,3468.6
slice,slice_009,f9b1095,global_route,3.2,0.0,3.8,,,3512.0
slice,slice_009,f9b1095,final,6.9,0.0,-0.5,,0,3512.0
slice,slice_009,f9b1095,signoff,44.2,0.0,8.8,0,0,3512.0
indexer,indexer_017_try1,f9b1095-dirty,final,24.1,0.0,2.6,,0,
indexer,indexer_017_try2,f9b1095-dirty,final,29.3,0.0,-2.8,,0,
indexer,indexer_017_try3,bc6334d-dirty,global_route,1.6,0.0,3.3,,,6867.8
indexer,indexer_017_try4,bc6334d-dirty,final,24.0,0.0,3.2,,0,
indexer,indexer_017_try5,f9b1095-dirty,global_route,-58.1,-4965.0,3.4,,,7099.7
indexer,indexer_017_try6,f9b1095-dirty,final,16.3,0.0,2.8,,0,
indexer,indexer_017_try7,eb1ef55-dirty,final,25.0,0.0,3.7,,0,
indexer,indexer_017_try8,eb1ef55-dirty,final,40.4,0.0,3.0,,0,
indexer,indexer_017,eb1ef55,signoff,73.7,0.0,7.4,0,0,6957.1
indexer,indexer_017,5aef3cb,cts,1.6,0.0,-3.3,,,6475.1
indexer,indexer_017,5aef3cb,global_route,-14.2,-58.9,3.2,,,6957.7
indexer,indexer_017,5aef3cb,final,21.8,0.0,2.8,,0,
indexer,indexer_017,5aef3cb,signoff,78.0,0.0,7.4,0,0,6934.0
slice,slice_010,452aa37,place,45.3,0.0,-8.4,,,3327.7
slice,slice_010,452aa37,final,44.6,0.0,3.5,,0,
slice,slice_010,452aa37,signoff,76.8,0.0,8.3,0,0,3591.0
indexer,indexer_018,5fb2d06,final,-10.4,-14.2,-4.6,,0,
indexer,indexer_018,5fb2d06,signoff,72.2,0.0,7.3,0,0,7488.1
slice,eco_slice_001,452aa37,signoff,76.8,0.0,8.3,0,0,3591.0
indexer,eco_indexer_001,5fb2d06,eco,-10.4,-14.2,-4.5,0,,
slice,slice_011,7de34c3,final,5.4,0.0,4.0,,0,
slice,slice_011,7de34c3,signoff,52.1,0.0,9.3,0,0,3594.6
indexer,indexer_019,7de34c3,global_route,-44.6,-1754.5,3.4,,,
indexer,indexer_019,7de34c3,final,31.7,0.0,2.8,,0,
indexer,indexer_019,7de34c3,signoff,90.4,0.0,8.6,0,0,7140.0
slice,eco_slice_002,7de34c3,signoff,52.1,0.0,9.3,0,0,3594.6
indexer,eco_indexer_002,7de34c3,signoff,89.1,0.0,8.6,0,0,7140.0
indexer,release_004,15ba00d,signoff,90.4,0.0,8.6,0,0,7140.0
slice,release_004,15ba00d,signoff,52.1,0.0,9.3,0,0,3594.6
indexer,indexer_020_first,efb6455,final,25.1,0.0,3.5,,,
indexer,indexer_020_first,efb6455,signoff,77.5,0.0,8.3,,,
indexer,indexer_020,1935173,final,24.0,0.0,3.7,,0,
indexer,indexer_020,1935173,signoff,78.3,0.0,8.3,0,0,7003.0
indexer,release_005,fc534b7,signoff,78.3,0.0,8.3,0,0,7003.0
slice,release_005,fc534b7,signoff,52.1,0.0,9.3,0,0,3594.6
indexer,eco_indexer_003,1935173,signoff,78.3,0.0,8.3,0,0,7003.0
slice,eco_slice_003,8d2ffef,signoff,52.1,0.0,9.3,0,0,3594.6
indexer,eco_indexer_004,8d2ffef,signoff,80.2,0.0,8.3,0,0,7003.0
indexer,release_006,8296f4d,signoff,78.3,0.0,8.3,0,0,7003.0
slice,release_006,8296f4d,signoff,52.1,0.0,9.3,0,0,3594.6
indexer,eco_query_cycles_002,1bf3bf8,eco,-270.1,-4144.0,0.6,0,,
indexer,eco_query_cycles_002,2dd282f,eco,-198.1,-1066.0,1.9,0,,
indexer,eco_query_cycles_003,3a3f39b-dirty,eco,-385.2,-2213.1,2.4,0,,
indexer,eco_query_cycles_003,3a3f39b-dirty,eco,-69.2,-209.4,1.8,0,,
indexer,eco_query_cycles_003,3a3f39b-dirty,eco,-105.5,-259.8,1.2,0,,
indexer,eco_query_cycles_003,9dc6bcd,eco,-73.1,-131.2,1.8,0,,
indexer,eco_query_cycles_004,b0f2be6-dirty,eco,-67.3,-93.3,21.0,0,,
indexer,eco_query_cycles_004,b0f2be6-dirty,eco,-60.6,-116.2,21.4,0,,
indexer,eco_query_cycles_004,b0f2be6-dirty,eco,-42.9,-64.0,20.6,0,,
indexer,eco_query_cycles_004,b0f2be6-dirty,eco,-3.9,-3.9,20.8,0,,
indexer,eco_query_cycles_004,769a1ed,eco,-28.9,-48.3,20.8,0,,
indexer,eco_query_cycles_005,53c5a7b-dirty,eco,-209.1,-833.3,20.5,0,,
indexer,eco_query_cycles_005,53c5a7b-dirty,eco,-108.1,-397.8,20.0,0,,
indexer,eco_query_cycles_005,53c5a7b-dirty,eco,-192.6,-497.4,20.4,0,,
indexer,eco_query_cycles_005,53c5a7b-dirty,eco,-236.7,-403.6,20.8,0,,
indexer,eco_query_cycles_005,53c5a7b-dirty,eco,-215.5,-1161.2,20.5,0,,
indexer,eco_query_cycles_005,53c5a7b-dirty,eco,-34.4,-59.8,20.8,0,,
indexer,eco_query_cycles_005,53c5a7b-dirty,eco,-215.5,-1158.7,20.5,0,,
indexer,eco_query_cycles_005,53c5a7b-dirty,eco,-102.6,-129.8,21.1,0,,
indexer,eco_query_cycles_005,53c5a7b-dirty,eco,-372.9,-2213.3,19.0,0,,
indexer,eco_query_cycles_005,53c5a7b-dirty,eco,-126.2,-386.3,20.3,0,,
indexer,eco_query_cycles_005,53c5a7b-dirty,eco,-119.9,-339.2,20.9,0,,
indexer,eco_query_cycles_005,53c5a7b-dirty,eco,-46.1,-81.9,21.4,0,,
indexer,eco_query_cycles_005,2d81a4f,eco,8.1,0.0,21.4,0,,
indexer,eco_query_cycles_006,69c1cfd-dirty,eco,0.2,0.0,21.4,0,,
indexer,eco_query_cycles_006,69c1cfd-dirty,eco,5.9,0.0,21.4,0,,
indexer,eco_query_cycles_006,69c1cfd-dirty,eco,8.7,0.0,21.4,0,,
indexer,eco_query_cycles_006,7d1d746,eco,8.6,0.0,21.4,0,,
