run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
top_floorplan_1,lualaba_nne,floorplan,,,,,,,,72b99b3
top_place_1,lualaba_nne,place,0.011,0.000,-0.002,0,,671.9,4761,72b99b3
synth_counts,nne_tile,synth,,,,,,3209,22684,abec3ff
tile_place,nne_tile,place,0.011,0.000,-0.013,0,,3448,22586,72b99b3
tile_clock_trial,nne_tile,cts,-0.015,-0.015,0.010,,,3752,25897,8626458
tile_place_2,nne_tile,place,0.013,0.000,-0.013,0,,4289,27743,8626458
tile_clock_1,nne_tile,cts,0.007,0.000,0.010,,,4768,32107,0bc4493
top_place_2,lualaba_nne,place,0.012,0.000,-0.003,0,,880.6,6238,8626458
top_clock_1,lualaba_nne,cts,0.005,0.000,0.010,,,1091.7,8585,0bc4493
top_route_1,lualaba_nne,route,0.005,0.000,,0,,,8802,
tile_route_1,nne_tile,route,0.007,0.000,-0.004,0,0,4776,32214,
top_clock_2,lualaba_nne,cts,0.007,0.000,,,,1108.6,8684,84f1382
top_route_2,lualaba_nne,route,0.005,0.000,,0,0,,8743,79b2c5f
tile_route_2,nne_tile,final,0.023,0.000,0.003,0,0,4743,32522,2862925
top_route_3,lualaba_nne,final,0.017,0.000,-0.014,0,0,1164.4,9448,2862925
tile_route_3,nne_tile,final,0.020,0.000,0.003,0,0,4772,32922,0a5b5e3
top_route_4,lualaba_nne,final,0.006,0.000,-0.013,0,0,1366.2,11522,8406698
tile_route_4,nne_tile,final,0.020,0.000,0.003,0,0,4772,32922,6b6870b
top_route_5,lualaba_nne,final,-0.031,-0.126,-0.012,0,0,1390.3,11787,d2aa2f4
top_route_6,lualaba_nne,final,0.005,0.000,-0.002,0,0,1342.6,11153,9c7b197
top_route_7,lualaba_nne,final,0.021,0.000,-0.001,0,0,1386.0,11592,4f6b5bc
tile_route_5,nne_tile,final,0.007,0.000,0.005,0,0,4681.6,31650,3feeb5b
top_route_8,lualaba_nne,final,0.013,0.000,0.009,0,0,1698.7,13544,b37c568
top_route_9,lualaba_nne,final,0.020,0.000,-0.006,0,0,1703.6,,921673d
top_route_10,lualaba_nne,final,0.016,0.000,0.005,0,0,1703.4,13352,36a39ba
release_1_0,nne_tile,final,0.007,0.000,0.006,0,0,4688.0,31678,41397a7
release_1_0,lualaba_nne,final,0.015,0.000,0.005,0,0,1703.4,13352,41397a7
top_clock_4,lualaba_nne,global_route,-0.034,-0.053,,0,,,,e990b85
top_ir_1,lualaba_nne,final,,,,,,,,41397a7
top_clock_5,lualaba_nne,route,-0.018,-0.074,,0,0,,,80a0759
tile_clock_3,nne_tile,final,0.015,0.000,0.004,0,0,4588.0,30776,c979ced
top_clock_6,lualaba_nne,final,0.017,0.000,0.007,0,0,1545.4,11763,8b7f897
view_gap_2,lualaba_nne,final,,,,,,,,8b7f897
release_1_1,nne_tile,final,0.015,0.000,0.004,0,0,4540.9,30776,87cde13
release_1_1,lualaba_nne,final,0.017,0.000,0.007,0,0,1545.4,11754,87cde13
top_hold_buffers_2_c,lualaba_nne,global_route,-0.078,-2.801,,,,,11567,87cde13
top_hold_buffers_2_d,lualaba_nne,final,0.029,0.000,,0,0,1566.1,12002,87cde13
top_hold_buffers_2_e,lualaba_nne,global_route,-0.118,-6.797,,,,,,87cde13
top_hold_buffers_2_f,lualaba_nne,detailed_route,-0.032,-0.132,,0,,,12036,87cde13
top_hold_buffers_2_g,lualaba_nne,route,-0.057,-1.437,,0,0,,12100,87cde13
top_hold_buffers_2_h,lualaba_nne,detailed_route,-0.042,-0.149,,0,,,12026,87cde13
top_hold_buffers_2_i,lualaba_nne,detailed_route,-0.084,-0.545,,0,,,12298,87cde13
top_hold_buffers_3_c1,lualaba_nne,route,-0.023,-0.389,,0,0,,,f35cc28
top_hold_buffers_3,lualaba_nne,final,0.004,0.000,0.009,0,0,1454.5,9912,f35cc28
release_1_1_f35cc28,nne_tile,final,0.015,0.000,0.004,0,0,4540.9,30776,f35cc28
release_1_1_f35cc28,lualaba_nne,final,0.004,0.000,0.009,0,0,1454.5,9912,f35cc28
tile_outline_1_78,nne_tile,final,0.020,0.000,,0,,4562,30547,18a2781
tile_outline_1_77,nne_tile,final,0.017,0.000,,0,,4586,30810,18a2781
tile_outline_1_47088,nne_tile,final,0.016,0.000,,0,,4580,,18a2781
tile_outline_1,nne_tile,final,0.014,0.000,0.004,0,0,4529.2,30579,37b9e77
top_clock_7_f,lualaba_nne,global_route,-0.010,-0.064,,,,,,18a2781
top_clock_7_g,lualaba_nne,global_route,-0.052,-0.730,,,,,,37b9e77
top_clock_7,lualaba_nne,final,0.030,0.000,0.008,0,0,1437.2,9932,6ffc13e
release_1_2_6ffc13e,nne_tile,final,0.014,0.000,0.004,0,0,4529.2,30579,6ffc13e
release_1_2_6ffc13e,lualaba_nne,final,0.030,0.000,0.008,0,0,1437.2,9932,6ffc13e
release_1_3_first,lualaba_nne,final,0.016,0.000,0.002,0,0,1428.6,9872,b67d609
release_1_3,nne_tile,final,0.012,0.000,0.002,0,0,4531.2,30616,6c3faeb
release_1_3,lualaba_nne,final,0.016,0.000,0.002,0,0,1428.6,9872,6c3faeb
release_1_3_build,nne_tile,final,0.012,0.000,0.002,0,0,4531.2,30616,18edae8
release_1_3_build,lualaba_nne,final,0.016,0.000,0.002,0,0,1428.6,9872,18edae8
