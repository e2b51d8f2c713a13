run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
tp_top_synth_1,tp_top,synth,,,,,,1163.7,7952
tp_top_place_1,tp_top,gpl,-925.8,-272514.9,9.8,,,2045.2,13544
tp_top_place_2,tp_top,dpl,-254.6,-435.4,10.0,,,2000.5,13597
tp_top_place_3,tp_top,dpl,0.0,0.0,23.2,,,1954.1,13203
tp_top_place_4,tp_top,dpl,-24.1,-29.9,20.2,,,1982.3,13376
tp_slice_synth_1,tp_slice,synth,,,,,,1302.2,8912
tp_slice_place_1,tp_slice,dpl,0.0,0.0,11.9,,0,1569.0,9536
tp_slice_place_2,tp_slice,dpl,0.0,0.0,11.9,,0,1881.7,12738
tp_slice_place_3,tp_slice,dpl,0.0,0.0,11.9,,0,1550.2,9363
tp_slice_place_4,tp_slice,dpl,0.0,0.0,4.6,1681,0,1537.9,9196
tp_alloc_place_1,tp_alloc,dpl,-242.9,-12829.1,4.8,,0,4095.3,32123
tp_alloc_place_2,tp_alloc,dpl,-185.8,-12320.5,4.7,,0,3801.2,29577
tp_slice_place_5,tp_slice,dpl,0.0,0.0,4.6,1725,0,1537.9,9196
tp_alloc_place_3,tp_alloc,dpl,-54.2,-10597.2,4.8,,0,4022.1,31509
tp_alloc_place_4,tp_alloc,dpl,-93.1,-18727.1,4.4,,0,4051.2,31669
tp_alloc_place_5,tp_alloc,dpl,0.0,0.0,4.7,54579,0,3979.9,30537
tp_alloc_place_6,tp_alloc,dpl,-73.6,-457.7,4.6,61594,0,4086.4,31279
tp_alloc_place_7,tp_alloc,dpl,-61.6,-380.4,4.4,49875,0,4043.1,30880
tp_alloc_synth_1,tp_alloc,synth,,,,,,3521.3,28681
tp_slice_place_6,tp_slice,dpl,0.0,0.0,4.6,,0,1537.9,9196
tp_alloc_synth_2,tp_alloc,synth,,,,,,,29146
tp_alloc_place_8,tp_alloc,dpl,0.0,0.0,4.8,,0,3944.2,29816
tp_top_synth_2,tp_top,synth,,,,,,1156.0,7830
tp_alloc_place_9,tp_alloc,dpl,0.0,0.0,4.3,58373,,4013.1,30265
tp_alloc_place_10,tp_alloc,dpl,0.0,0.0,4.6,52694,,4032.7,30545
tp_alloc_place_11,tp_alloc,dpl,0.0,0.0,5.4,46228,,3986.8,29954
tp_alloc_place_12,tp_alloc,dpl,0.0,0.0,5.1,0,,3956.3,29675
tp_alloc_place_13,tp_alloc,dpl,0.0,0.0,4.8,55680,,3944.2,29816
tp_alloc_place_14,tp_alloc,dpl,0.0,0.0,4.4,0,0,3914.0,29535
tp_top_place_5,tp_top,dpl,-54.0,-1665.0,9.8,0,,2090.4,13614
tp_slice_ci_1,tp_slice,gpl,0.0,0.0,4.7,,,1532.7,9116
tp_slice_route_1,tp_slice,final,0.0,0.0,-1.0,0,2,1799.7,11945
tp_slice_route_2,tp_slice,grt,0.0,0.0,6.7,62,,1771.8,11570
tp_slice_route_3,tp_slice,drt,-54.1,,,0,0,1753.8,11318
tp_slice_route_4,tp_slice,final,-13.6,-125.1,10.0,0,,1756.4,11352
tp_slice_route_5,tp_slice,eco,-13.6,,,0,,,
tp_slice_route_6,tp_slice,final,-9.6,-79.0,10.0,0,0,1756.5,11353
tp_slice_route_7,tp_slice,drt,-8.5,,,0,0,1665.3,10414
tp_slice_route_8,tp_slice,final,0.0,0.0,9.4,0,0,1667.7,10446
tp_alloc_place_15,tp_alloc,dpl,0.0,0.0,4.4,,,3910.8,29510
tp_alloc_route_1,tp_alloc,cts,0.0,0.0,8.2,,,4124.4,31067
tp_alloc_route_2,tp_alloc,grt,-301.8,-32522.3,4.8,0,,4195.0,31925
tp_alloc_route_3,tp_alloc,grt,-4.6,-19.3,9.6,0,,4165.3,31545
tp_alloc_route_4,tp_alloc,drt,-49.6,-1828.0,5.5,,1,4165.3,31545
tp_alloc_route_5,tp_alloc,eco,,,,,1,,
tp_alloc_route_6,tp_alloc,final,-49.6,-1828.0,5.9,,1,4165.3,31545
tp_top_reset_1,tp_top,dpl,-97.9,-181.3,9.7,,,2074.4,13578
tp_top_reset_2,tp_top,dpl,-26.4,-768.7,10.1,,,2077.7,13570
tp_top_reset_3,tp_top,dpl,-16.0,-40.8,9.9,,,2063.6,13507
tp_top_reset_4,tp_top,dpl,0.0,0.0,9.9,,,,13506
tp_top_route_1,tp_top,dpl,0.0,0.0,10.7,,,2067.2,13510
tp_top_route_1,tp_top,cts,-14.7,-14.7,9.9,,,2303.9,14604
tp_top_route_1,tp_top,grt,-38.2,-1098.5,9.3,0,,2338.5,15077
tp_top_route_1,tp_top,drt,-28.2,-49.1,-2.9,0,0,2338.5,15077
tp_top_route_1,tp_top,final,-28.2,-49.1,-2.9,0,0,2338.5,15077
tp_top_route_2,tp_top,eco,0.0,0.0,10.0,0,0,2354.7,15306
tp_alloc_route_7,tp_alloc,eco,0.0,0.0,10.0,,1,4171.4,31594
tp_alloc_route_8,tp_alloc,final,-11.8,-24.5,9.9,,1,4171.4,31594
tp_alloc_route_9,tp_alloc,eco,0.0,0.0,9.1,,0,4171.4,31594
tp_alloc_route_10,tp_alloc,eco,0.0,0.0,5.3,,0,4165.3,31545
tp_alloc_route_10,tp_alloc,final,0.0,0.0,5.3,,0,4165.3,31545
tp_slice_freeze_1,tp_slice,synth,,,,,,3536.3,9090
tp_slice_freeze_1,tp_slice,cts,4.2,0.0,8.9,,,1656.3,10439
tp_slice_freeze_1,tp_slice,grt,3.6,0.0,-8.7,0,,1699.7,11014
tp_slice_freeze_1,tp_slice,final,6.8,0.0,3.5,,0,1699.7,11014
tp_slice_freeze_2,tp_slice,cts,-1.1,-1.1,8.9,,,1655.7,10431
tp_slice_freeze_2,tp_slice,grt,-2.2,-3.4,-0.9,0,,1705.9,11097
tp_slice_freeze_2,tp_slice,final,21.3,0.0,10.0,,0,1708.9,11138
tp_slice_freeze_3,tp_slice,cts,0.5,0.0,8.5,,,1655.3,10426
tp_slice_freeze_3,tp_slice,grt,-0.5,-1.6,8.8,0,,1695.4,10954
tp_slice_freeze_3,tp_slice,final,6.5,0.0,4.6,,0,1695.4,10954
tp_top_route_3,tp_top,dpl,-73.5,-792.7,9.8,,,2083.0,13598
tp_top_route_3,tp_top,cts,-74.7,-1437.6,9.8,,,2308.3,14494
tp_top_route_3,tp_top,grt,-10.4,-45.2,10.0,0,,2316.2,14580
tp_top_route_3,tp_top,drt,-5.9,,-0.8,,0,2316.2,14580
tp_top_route_3,tp_top,final,0.0,0.0,2.4,,0,2316.2,14580
tp_top_reset2_4,tp_top,dpl,0.0,0.0,10.3,,,2044.8,13422
tp_top_reset2_4,tp_top,cts,-5.9,-17.6,7.7,,,2264.5,14261
tp_top_reset2_4,tp_top,grt,0.0,0.0,10.0,0,,2270.6,14337
tp_top_htree_1,tp_top,drt,151.7,,-28.2,,0,2315.0,14580
tp_slice_tree_1,tp_slice,cts,-0.5,,8.9,,,1656,10431
tp_slice_tree_1,tp_slice,grt,-9.4,,2.5,,,1682,10761
tp_slice_tree_1,tp_slice,drt,,,,,0,,
tp_slice_tree_1,tp_slice,eco,7.3,,2.1,,,1682,10761
tp_slice_tree_2,tp_slice,cts,-0.5,-0.7,8.9,,,1666.5,10579
tp_slice_tree_2,tp_slice,grt,-8.5,-71.2,10.0,0,,1724.6,11355
tp_slice_tree_2,tp_slice,drt,120.2,,-16.5,,0,1724.6,11355
tp_slice_tree_2,tp_slice,eco,22.7,0.0,8.7,,0,1728.5,11409
tp_top_route_4,tp_top,dpl,2.9,0.0,10.8,,,2080.1,13592
tp_top_route_4,tp_top,cts,0.7,0.0,8.9,,,2348.6,15065
tp_top_route_4,tp_top,grt,-0.3,-0.3,10.0,0,,2351.5,15091
tp_top_route_4,tp_top,drt,125.6,0.0,-37.6,,8,2351.5,15091
tp_top_route_5,tp_top,dpl,2.9,0.0,10.8,,,2080.1,13592
tp_top_route_5,tp_top,cts,0.7,0.0,8.9,,,2348.6,15065
tp_top_route_5,tp_top,grt,0.5,0.0,10.0,0,,2351.9,15096
tp_top_route_5,tp_top,drt,131.6,0.0,-22.1,,0,2351.9,15096
tp_top_route_5,tp_top,eco,12.4,0.0,3.0,,0,2350.9,15092
tp_slice_tree_3,tp_slice,dpl,6.9,0.0,4.8,,,1538.6,9428
tp_slice_tree_3,tp_slice,cts,-0.5,-0.7,8.9,,,1666.0,10573
tp_slice_tree_3,tp_slice,grt,0.2,0.0,10.2,0,,1690.6,10895
tp_slice_tree_3,tp_slice,drt,-21.8,,,,0,1690.6,10895
tp_slice_tree_3,tp_slice,eco,21.9,0.0,9.2,,0,1695.2,10950
tp_alloc_route_11,tp_alloc,dpl,6.4,0.0,4.4,,,3910.8,29510
tp_alloc_route_11,tp_alloc,cts,2.2,0.0,9.2,,,4128.0,31118
tp_alloc_route_11,tp_alloc,grt,-63.4,-499.7,7.8,0,,4180.2,31754
tp_alloc_route_11,tp_alloc,drt,-44.4,,,,0,4180.2,31754
tp_alloc_route_11,tp_alloc,eco,15.8,0.0,9.5,,0,4186.1,31808
tp_top_route_6,tp_top,cts,2.7,0.0,9.7,,,2303.2,14494
tp_top_route_6,tp_top,grt,0.6,0.0,9.6,0,,2311.7,14568
tp_top_route_6,tp_top,drt,-3.8,,-0.6,,0,2311.7,14568
tp_top_route_6,tp_top,eco,23.2,0.0,3.1,,0,2313.4,14591
tp_top_route_7,tp_top,dpl,2.2,0.0,10.1,,,2047.4,13446
tp_top_route_7,tp_top,cts,-0.1,-0.1,10.0,,,2270.4,14355
tp_top_route_7,tp_top,grt,-1.0,-2.1,10.0,0,,2274.4,14381
tp_top_route_7,tp_top,drt,-19.6,,,,0,2274.4,14381
tp_top_route_7,tp_top,eco,13.5,0.0,6.8,,0,2275.1,14397
tp_slice_tree_3,tp_slice,final,21.9,0.0,9.2,,0,1695.2,10950
tp_alloc_route_11,tp_alloc,final,15.8,0.0,9.5,,0,4186.1,31808
tp_top_route_7,tp_top,final,13.5,0.0,6.8,,0,2275.1,14397
tp_alloc_clock_1,tp_alloc,eco,,,,,,,
tp_alloc_clock_2,tp_alloc,eco,9.4,0.0,1.2,,,4188.2,31827
tp_top_split_1,tp_top,eco,15.1,0.0,6.8,,,2275.1,14397
tp_slice_close_1,tp_slice,final,14.7,0.0,9.6,,0,1696.0,10947
tp_alloc_close_1,tp_alloc,final,9.3,0.0,5.0,,0,4183.7,31763
tp_top_close_1,tp_top,final,17.2,0.0,6.4,,0,2292.1,14507
tp_slice_release_1,tp_slice,final,14.7,0.0,9.6,,0,1696.0,10947
tp_alloc_pitch_1,tp_alloc,cts,-35.5,-4156.2,9.5,,,4147.1,31236
tp_alloc_pitch_2,tp_alloc,grt,-60.0,-8307.3,9.1,0,,4154.8,31240
tp_alloc_release_1,tp_alloc,grt,-4.5,-36.6,10.1,0,,4160.6,31501
tp_alloc_strap_1,tp_alloc,final,-1.7,-1.7,3.3,,0,4171.7,31623
tp_alloc_eco2_1,tp_alloc,eco,14.4,0.0,10.0,,,4175.1,31667
tp_top_strap_1,tp_top,final,12.7,0.0,7.4,,0,2293.1,14470
tp_alloc_cts_rep_1,tp_alloc,cts,0.0,0.0,9.2,,,4128.1,31119
tp_alloc_cts_rep_2,tp_alloc,cts,0.0,0.0,9.2,,,4128.1,31119
tp_alloc_grt_rep_1,tp_alloc,grt,-3.8,-70.0,10.0,0,,4164.4,31550
tp_alloc_rounds_1,tp_alloc,final,14.4,0.0,10.0,,0,4175.1,31667
tp_top_rounds_1,tp_top,final,5.7,0.0,6.7,,0,2295.9,14541
tp_alloc_cts_rep_3,tp_alloc,cts,0.0,0.0,5.0,,,4128.1,31119
tp_alloc_cts_rep_4,tp_alloc,cts,0.0,0.0,5.0,,,4128.1,31119
tp_slice_clean_1,tp_slice,final,14.7,0.0,9.6,,0,1696.0,10947
tp_alloc_clean_1,tp_alloc,final,14.4,0.0,10.0,,0,4175.1,31667
tp_top_clean_1,tp_top,final,5.7,0.0,6.7,,0,2295.9,14541
tp_slice_rebuild_1,tp_slice,final,14.7,0.0,9.6,,0,1696.0,10947
tp_slice_power_1,tp_slice,final,25.8,0.0,10.1,,0,1731.1,10907
tp_slice_power_2,tp_slice,final,6.9,0.0,3.4,,0,1733.5,10958
tp_slice_power_3,tp_slice,grt,3.6,0.0,-2.7,0,,1733.5,10958
tp_slice_power_3,tp_slice,final,8.7,0.0,10.0,,0,1738.3,11015
tp_alloc_gating_1,tp_alloc,cts,,,,,,,
tp_alloc_gating_2,tp_alloc,cts,,,,,,,
tp_alloc_rebuild_1,tp_alloc,final,14.4,0.0,10.0,,0,4175.1,31667
tp_top_rebuild_1,tp_top,final,5.7,0.0,6.7,,0,2295.9,14541
tp_alloc_drt_ref_1,tp_alloc,drt,-47.0,,,0,0,4164.4,31550
tp_alloc_drt_base_1,tp_alloc,drt,,,,0,44,4164.4,31550
tp_alloc_drt_probe_1,tp_alloc,drt,,,,0,16928,4164.4,31550
tp_alloc_drt_fix_1,tp_alloc,drt,,,,0,93,4164.2,31549
tp_alloc_grt_noblock_1,tp_alloc,grt,-44.9,-507.6,9.3,0,,4171.5,31645
tp_alloc_drt_fix_2,tp_alloc,drt,-51.6,-1647.2,3.4,0,3,4161.6,31511
tp_alloc_drt_fix_3,tp_alloc,drt,-86.8,-3726.2,6.2,0,0,4171.5,31645
tp_alloc_route_1,tp_alloc,cts,,,,,,,
tp_slice_power_4,tp_slice,cts,,,,,,,
tp_slice_tree_balance_1,tp_slice,cts,0.0,0.0,9.6,,,1704.2,10580
tp_alloc_gating_3,tp_alloc,cts,-3.2,-9.4,9.4,,,4148.0,31128
tp_slice_power_5,tp_slice,grt,8.6,0.0,4.2,0,,1737.5,11033
tp_slice_power_5,tp_slice,final,27.8,0.0,6.5,,0,1737.5,11033
tp_slice_power_6,tp_slice,grt,3.6,0.0,-3.1,0,,1722.2,10823
tp_slice_power_6,tp_slice,final,22.0,0.0,10.0,,0,1730.7,10920
tp_alloc_power_1,tp_alloc,cts,-9.7,-32.6,10.0,,,4131.6,30927
tp_alloc_power_1,tp_alloc,grt,-153.0,-1075.6,10.0,0,,4156.1,31196
tp_alloc_power_grt_2,tp_alloc,grt,-302.7,-4631.1,10.0,0,,4159.7,31233
tp_alloc_power_grt_3,tp_alloc,grt,-61.2,-968.4,6.4,0,,4156.1,31196
tp_slice_power_7,tp_slice,grt,3.6,0.0,-3.1,0,,1722.2,10823
tp_slice_power_7,tp_slice,final,22.0,0.0,10.0,,0,1730.7,10920
tp_alloc_power_2,tp_alloc,cts,-9.7,-32.6,10.0,,,4131.6,30927
tp_alloc_power_2,tp_alloc,grt,-3.0,-3.0,-0.1,0,,4156.1,31196
