run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001_flow_bringup_plain_gpl,5_dpl,-1.519,-15.9,-0.575,,,120572
001_flow_bringup_timing_gpl,5_dpl,0.464,0.0,-0.495,,,125810
002_full_rtl_first,5_dpl,0.417,0.0,-0.606,0.0987,,1380114
002_full_rtl_second,5_dpl,-1.923,-302.0,-0.707,,,1380635
002_full_rtl_third,5_dpl,0.744,0.0,-0.509,0.0994,,1334673
003_equivalence,4_gpl,0.550,0.0,,0.0994,,
006_clock_tree_separate_nets,6_cts,0.159,0.0,0.100,,,1389286
006_clock_tree_bound_0.4,6_cts,0.830,0.0,0.100,,,1361791
006_clock_tree_bound_0.2,6_cts,0.693,0.0,0.100,,,1361622
007_routing_place,5_dpl,0.139,0.0,-0.704,,,1350456
007_routing_cts,6_cts,0.213,0.0,0.100,,,1383344
007_routing_global_route,6_grt,0.004,0.0,0.100,0,,1390175
007_routing_final,6_final,0.194,0.0,0.031,0,0,1390175
009_layout_fixes_place,5_dpl,-0.647,-18.2,-0.666,,,1356110
009_layout_fixes_grt_as_placed,6_grt,-0.736,-4.7,0.105,0,,1392982
009_layout_fixes_forced_final,6_final,-0.244,-0.9,0.008,0,0,1392982
009_layout_fixes_capture_cts,6_cts,0.507,0.0,0.100,,,1381950
009_layout_fixes_capture_grt,6_grt,0.287,0.0,0.100,0,,1390150
009_layout_fixes_capture_final,6_final,0.542,0.0,0.071,0,0,1390150
009_layout_fixes_grt_all_port_buffers,6_grt,-1.766,-13.0,0.098,0,,1397211
009_layout_fixes_margin_cts,6_cts,0.546,0.0,0.100,,,1383113
009_layout_fixes_margin_grt,6_grt,0.378,0.0,0.100,0,,1390213
009_layout_fixes_margin_final,6_final,0.452,0.0,0.071,0,0,1390213
011_budget_4p2_place,5_dpl,-2.860,-33.7,-0.649,,,1355818
011_budget_4p2_cts,6_cts,0.448,0.0,0.100,,,1376583
011_budget_4p2_grt,6_grt,-0.594,-7.7,0.100,,,1381664
011_setup_margin_cts,6_cts,0.534,0.0,0.100,,,1377052
011_setup_margin_grt,6_grt,0.338,0.0,0.100,,,1384246
011_setup_margin_final,6_final,0.557,0.0,0.054,,0,1384246
011_fusion_mask_place,5_dpl,0.258,0.0,-0.621,,,1350442
011_fusion_mask_cts,6_cts,0.576,0.0,0.100,,,1382175
011_fusion_mask_grt,6_grt,0.873,0.0,0.075,,,1390491
011_fusion_mask_routed,6_route,0.699,0.0,0.008,,0,1390491
011_repair_final,6_final,0.692,0.0,0.134,,0,1394882
011_third_signoff,signoff,0.518,0.0,0.126,,0,1394880
014_four_lanes_placed,5_dpl,0.532,0.0,-0.574,,,1258446
014_four_lanes_grt,6_grt,0.938,0.0,0.100,,,1294787
014_four_lanes_final,6_final,0.937,0.0,0.076,,0,1294787
014_reg_bus_order_placed,5_dpl,0.210,0.0,-0.585,,,1258156
014_reg_bus_order_final,6_final,0.924,0.0,0.090,,0,1295518
014_frozen_placed,5_dpl,-0.464,-0.7,-0.611,,,1257971
014_frozen_cts,6_cts,0.888,0.0,0.100,,,1280350
014_frozen_grt,6_grt,0.912,0.0,0.100,2192,,1287469
014_frozen_final,6_final,0.915,0.0,0.125,,0,1289325
014_frozen_eco_final,eco_final,0.915,0.0,0.125,,0,1289325
016_signoff_base,signoff,0.722,0.0,0.113,,0,1289347
016_signoff_eco,signoff,0.722,0.0,0.113,,0,1289347
017a_scan_group_placed,5_dpl,0.063,0.0,-0.587,,,1257922
017a_scan_group_grt,6_grt,0.956,0.0,0.095,2105,,1285100
017a_scan_group_final,6_final,0.984,0.0,0.041,,0,1285100
017b_extraction_floor003_repair0,6_repair0,0.948,0.0,0.030,,,1285100
017c_release_1_0_1_final,6_final,0.949,0.0,0.138,,0,1289060
017c_release_1_0_1_eco_final,eco_final,0.947,0.0,0.138,,0,1289060
017_signoff_base,signoff,0.983,0.0,0.140,,0,1289082
017_signoff_eco,signoff,0.960,0.0,0.140,,0,1289082
018_gated_placed,5_dpl,-0.343,-2.6,-0.615,,,1185634
018_gated_grt,6_grt,0.941,0.0,0.100,2134,,1225823
018_gated_final,6_final,0.785,0.0,0.138,,0,1237858
018_gated_eco_final,eco_final,0.785,0.0,0.138,,0,1237858
018_signoff_base,signoff,0.824,0.0,0.138,,0,1237858
018_signoff_eco,signoff,0.824,0.0,0.138,,0,1237858
020_spares_placed,5_dpl,-0.343,-2.6,-0.615,,,1210323
020_spares_cts,6_cts,0.869,0.0,0.100,,,1248755
020_spares_grt,6_grt,0.880,0.0,0.100,1386,,1254759
020_spares_final,6_final,0.639,0.0,0.137,,0,1267536
020_spares_eco_final,eco_final,0.639,0.0,0.137,,0,1267536
020_signoff_base,signoff,0.705,0.0,0.137,,0,1267536
020_signoff_eco,signoff,0.651,0.0,0.136,,0,1267536
021_metal_base,metal,0.639,0.0,0.137,,0,1267536
021_metal_eco,metal,0.639,0.0,0.137,,0,1267536
021_signoff_metal_base,signoff,0.705,0.0,0.137,,0,1267536
021_signoff_metal_eco,signoff,0.651,0.0,0.136,,0,1267536
022_revision_base,metal,0.639,0.0,0.137,,0,1267536
022_revision_eco,metal,0.639,0.0,0.137,,0,1267536
022_signoff_base,signoff,0.705,0.0,0.137,,0,1267536
022_signoff_eco,signoff,0.651,0.0,0.136,,0,1267536
023_release_1_3_base_at_7v5,signoff_parasitics,-0.127,-0.474,0.137,,,
023_release_1_3_eco_at_7v5,signoff_parasitics,-0.127,-0.900,0.136,,,
024_r1,grt,0.254,0.0,0.100,3943,,1301567
024_r1,6_final,0.031,0.0,0.137,,0,1317176
024_r1_signoff_133,signoff_partial,0.121,0.0,0.134,,,
024_r3,grt,0.204,0.0,0.095,6678,,1322175
024_r4,grt,0.184,0.0,0.100,2074,,1304759
024_r4,6_final,0.183,0.0,0.140,,0,1319909
024_r4_signoff_133,signoff_partial,0.187,0.0,0.138,,,
024_r4_eco,6_final,0.001,0.0,0.140,,,1320216
024_r5,grt,0.034,0.0,0.100,844,,1313061
024_r5,6_final,0.030,0.0,0.104,,0,1328471
024_r6,grt,0.179,0.0,0.076,3474,,1333254
024_r6,6_final,-0.035,-0.1,0.120,,0,1353871
024_r7,grt,0.183,0.0,0.098,798,,1314732
024_r7,6_final,0.166,0.0,0.111,,0,1331808
024_r7_signoff_133,signoff_partial,0.170,0.0,0.108,,,
024_r7_eco,6_final,0.166,0.0,0.120,,,1333687
024_r7_eco_signoff_133,signoff_partial,0.170,0.0,0.115,,,
026_e1,6_final,0.168,0.0,0.110,,,1321203
026_e2,6_final,0.193,0.0,0.127,,,1323182
026_e3,6_final,0.190,0.0,0.136,,,1332933
026_e4,6_final,0.228,0.0,0.064,,,1315014
026_e5,6_final,0.061,0.0,0.096,,,1299586
026_e6,6_final,0.218,0.0,0.090,,,1305214
026_e7,6_final,0.217,0.0,0.078,,,1298056
026_e8,6_final,0.086,0.0,0.087,,,1293130
026_e9,6_final,0.151,0.0,0.089,,,1281607
026_e10,6_final,0.166,0.0,0.088,,,1286027
026_e11,6_final,0.189,0.0,0.086,,,1282002
026_e12,6_final,0.189,0.0,0.086,,,1282002
026_e13,6_final,0.152,0.0,0.091,,,1252083
026_e14,6_final,0.162,0.0,0.089,,,1282478
026_e15,6_final,0.099,0.0,0.089,,,1244653
026_e16,6_final,0.159,0.0,0.085,,,1278185
026_e17,6_final,0.210,0.0,0.090,,,1253175
026_e18,6_final,0.196,0.0,0.089,,,1244836
027_rfe,signoff,1.043,0.0,0.085,,0,1244842
027_rfe_133,signoff,0.210,0.0,0.085,,0,1244842
027_rfe_eco,signoff,1.036,0.0,0.085,,0,1245235
027_rfe_133_eco,signoff,0.203,0.0,0.085,,0,1245235
028_fixes_without_8_lanes_rfe,6_final,0.112,0.0,0.077,,0,1246687
028_fixes_without_8_lanes_rfe_133,signoff,0.106,0.0,0.070,,0,1246687
028_main_rfe,6_final,0.143,0.0,0.095,,0,1246547
028_main_rfe_133,signoff,0.152,0.0,0.098,,0,1246547
028_rfe,signoff,0.976,0.0,0.098,,0,1246547
028_rfe_133,signoff,0.152,0.0,0.098,,0,1246547
028_rfe_eco,signoff,0.945,0.0,0.098,,0,1246974
028_rfe_133_eco,signoff,0.112,0.0,0.098,,0,1246974
029_budgets_on_wires_rfe,6_final,-0.051,-1.3,0.079,,0,1247812
029_lead_no_one_x_rfe,6_final,0.103,0.0,0.072,,0,1246531
029_lead_nearest_rfe,6_final,0.191,0.0,0.078,,0,1258023
029_grt_setup_if_failing_rfe,6_final,0.194,0.0,0.079,,0,1250690
029_final_rtl_rfe,6_final,0.104,0.0,0.074,,0,1252731
029_lead_015_025_rfe,6_final,0.201,0.0,0.079,,0,1259938
029_grt_sizing_only_rfe,6_final,0.207,0.0,0.074,,0,1252987
029_placement_hold_0_rfe,6_final,0.222,0.0,0.084,,0,1252223
029_hold_margin_004_rfe,6_final,0.202,0.0,0.073,,0,1251428
029_setup_margin_025_rfe,6_final,0.198,0.0,0.074,,0,1251292
029_recover_rounds_3_rfe,6_final,0.161,0.0,0.074,,0,1251530
029_lead_020_030_rfe,6_final,0.183,0.0,0.071,,0,1249289
029_main_rfe_133,signoff,0.290,0.0,0.074,,0,1249294
029_main_rfe_133_eco,signoff,0.291,0.0,0.074,,0,1249389
030_main_rfe,6_final,0.283,0.0,0.084,,0,1240335
030_main_rfe_eco,6_final,0.267,0.0,0.084,,0,1240431
030_clean_rfe_133,signoff,0.280,0.0,0.086,,0,1240335
030_clean_rfe_133_eco,signoff,0.280,0.0,0.086,,0,1240431
