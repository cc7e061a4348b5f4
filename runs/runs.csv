run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001_flow_bringup_plain_gpl,5_dpl,-1.519,-15.9,-0.575,,,120572
001_flow_bringup_timing_gpl,5_dpl,0.464,0.0,-0.495,,,125810
002_full_rtl_first,5_dpl,0.417,0.0,-0.606,0.0987,,1380114
002_full_rtl_second,5_dpl,-1.923,-302.0,-0.707,,,1380635
002_full_rtl_third,5_dpl,0.744,0.0,-0.509,0.0994,,1334673
003_equivalence,4_gpl,0.550,0.0,,0.0994,,
