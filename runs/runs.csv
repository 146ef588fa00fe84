run,date,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,notes
slice_standin_grt,2026-12-25,lze_slice,5_1_grt,,,,53,,,34490,stand-in netlist; global route with 25% of the capacity held back; 49 gcell edges over at the middle dictionary pair
slice_standin_grt,2026-12-25,lze_slice,5_1_grt,,,,5,,,34490,stand-in netlist; 15% held back
slice_standin_grt,2026-12-25,lze_slice,5_1_grt,,,,4,,,34490,stand-in netlist; 10% held back
slice_standin_grt,2026-12-25,lze_slice,5_1_grt,107.5,0.0,0.2,0,,,34945,stand-in netlist; nothing held back; repaired to 108.0 / 11.8 hold
slice_standin_eco,2026-12-25,lze_slice,5_2_route,126.0,0.0,2.7,0,0,,34945,stand-in netlist; first run timed on extracted wires read back as SPEF (before: the timer saw no wires)
slice_standin_eco,2026-12-25,lze_slice,5_3_eco,109.6,0.0,11.8,0,0,,34994,stand-in netlist; ECO added 49 hold buffers and resized 29 cells
slice_b2ea861_halo1,2026-12-25,lze_slice,5_1_grt,14.5,0.0,11.0,0,,,63272,first real slice netlist (rtl b2ea861); macro halo 1 um
slice_b2ea861_halo1,2026-12-25,lze_slice,5_2_route,23.7,0.0,10.2,0,4,,63272,4 violations at rdata_out[26] of page bank 0 (M4 beside the macro's VSS rail)
slice_b2ea861_halo1_rerun,2026-12-25,lze_slice,5_1_grt,16.4,0.0,10.4,0,,,63313,same settings after a library change; placement came out differently
slice_b2ea861_halo1_rerun,2026-12-25,lze_slice,5_2_route,,,,0,394,,63313,210 violations along the pin edge of dictionary bank 1; extraction refused the shorts
slice_b2ea861_halo2,2026-12-25,lze_slice,4_cts,15.8,0.0,10.0,,,11746.6,63151,macro halo 2 um; SS setup and FF hold in one session
slice_b2ea861_halo2,2026-12-25,lze_slice,5_1_grt,21.1,0.0,10.5,0,,11777.0,63622,
slice_b2ea861_halo2,2026-12-25,lze_slice,5_2_route,33.0,0.0,10.9,0,5,11777.0,63622,
slice_b2ea861_halo2,2026-12-25,lze_slice,5_3_eco,33.0,0.0,10.9,0,0,11788.5,63763,ECO buffered one register file output and repaired the scan_en tree
slice_b2ea861_halo2,2026-12-25,lze_slice,6_final SS,29.8,0.0,29.5,0,0,11788.5,63763,one corner a session; insertion delay 206.2 ps; views SS 198.2 ps
slice_b2ea861_halo2,2026-12-25,lze_slice,6_final TT,110.0,0.0,19.2,0,0,11788.5,63763,insertion delay 155.2 ps; views TT 149.6 ps
slice_b2ea861_halo2,2026-12-25,lze_slice,6_final FF,155.6,0.0,10.9,0,0,11788.5,63763,insertion delay 126.1 ps; views FF 122.2 ps; 2123 hold buffers
slice_298fe7c,2026-12-25,lze_slice,4_cts,34.1,0.0,10.1,,,,62544,RTL 298fe7c; south-edge macros two rows up; SS setup and FF hold in one session
slice_298fe7c,2026-12-25,lze_slice,5_1_grt,18.4,0.0,10.7,0,,,63347,
slice_298fe7c,2026-12-25,lze_slice,5_2_route,17.6,0.0,10.9,0,4,,63347,one net into page banks 0 and 1; timed on placement estimates because of the shorts
slice_298fe7c,2026-12-25,lze_slice,5_3_eco,26.9,0.0,3.6,0,0,,63347,the net routed again from scratch with another seed closed
slice_298fe7c,2026-12-25,lze_slice,views SS,24.9,0.0,4.8,0,0,,63347,one corner a session with the views constraints (no driving cell); insertion delay 190.7 ps
slice_298fe7c,2026-12-25,lze_slice,views TT,108.4,0.0,6.4,0,0,,63347,insertion delay 144.0 ps
slice_298fe7c,2026-12-25,lze_slice,views FF,156.0,0.0,4.2,0,0,,63347,insertion delay 117.7 ps
slice_6ed3ca4,2026-12-25,lze_slice,3_place,63.5,0.0,17.6,,,,62698,RTL 6ed3ca4 (58201 cells at the floorplan)
slice_6ed3ca4,2026-12-25,lze_slice,4_cts,38.6,0.0,9.9,,,11699.7,64324,
slice_6ed3ca4,2026-12-25,lze_slice,5_1_grt,24.4,0.0,10.3,0,,11758.3,64777,
slice_6ed3ca4,2026-12-25,lze_slice,5_2_route,31.2,0.0,10.1,0,0,11758.3,64777,routed without a violation
slice_6ed3ca4,2026-12-25,lze_slice,5_3_eco,31.2,0.0,11.5,0,0,11766.0,64877,ECO hold and scan_en slew repair
slice_6ed3ca4,2026-12-25,lze_slice,6_final SS,31.2,0.0,36.1,0,0,11766.0,64877,one corner a session; insertion delay 208.8 ps; slowest clock pin edge 68.6 ps
slice_6ed3ca4,2026-12-25,lze_slice,6_final TT,116.8,0.0,22.1,0,0,11766.0,64877,insertion delay 156.6 ps; slowest clock pin edge 47.7 ps
slice_6ed3ca4,2026-12-25,lze_slice,6_final FF,158.9,0.0,11.5,0,0,11766.0,64877,insertion delay 127.4 ps; 2415 hold buffers; views 200.7 / 151.1 / 123.4 ps at SS / TT / FF
top_trunk_ss,2026-12-25,lze_top,4_cts,,,,,,,,RTL 1c9736b with the slice as a port-only black box; trunk led at SS; FF leads 94 to 105 ps against 116; 9578 hold buffers; stopped on 142 unused inputs in check_setup
top_trunk_ff,2026-12-25,lze_top,3_place,-20.8,-20.8,15.7,,,185061.4,63475,same netlist; slices by the views of slice_6ed3ca4
top_trunk_ff,2026-12-25,lze_top,4_cts,-88.1,-1320.5,1.1,,,185851.0,70941,trunk led at FF within -0.4 to 7.1 ps; SS leads 29 to 56 ps over; 7702 hold buffers
top_trunk_ff,2026-12-25,lze_top,5_1_grt,-339.2,-55581.5,-40.7,0,,,70941,first global route before repair
top_trunk_ff,2026-12-25,lze_top,5_1_grt,-277.1,-31779.8,-0.2,696,,189184.7,103738,after repair (32797 cells added); stopped on overflow in the west channel
top_routability,2026-12-25,lze_top,4_cts,-100.0,-3173.8,2.3,,,,74133,routability-driven placement (3_place -57.6 ps); 11182 hold buffers
top_routability,2026-12-25,lze_top,5_1_grt,-291.0,-76025.1,2.9,991,,,108679,overflow 0 before repair; not adopted
top_hold_margin0,2026-12-25,lze_top,4_cts,-53.9,-102.5,3.6,,,,68878,hold margin 0 instead of 10; 8765 hold buffers
top_hold_margin0,2026-12-25,lze_top,5_1_grt,,,,341,,,,after repair; the flow now uses 5 ps
slice_d4649d8,2026-12-25,lze_slice,5_2_route,43.2,0.0,11.0,0,4,,62608,RTL d4649d8 (three hash lanes); south-edge macros two rows up; timed on estimates
slice_d4649d8,2026-12-25,lze_slice,5_3_eco,,,,0,4,,,rdata_out[2] of page bank 0 buffered; three reroute rounds left rdata_out[0] and [3]; stage failed
slice_d4649d8_lift0,2026-12-25,lze_slice,5_2_route,18.4,0.0,10.1,0,6,,62072,macros flush with the core's south edge
slice_d4649d8_lift0,2026-12-25,lze_slice,5_3_eco,,,,0,3,,,stage failed at page bank 0's lowest pins
slice_d4649d8_halo3,2026-12-25,lze_slice,5_2_route,35.5,0.0,10.1,0,3,,61688,3 um macro halo
slice_d4649d8_halo3,2026-12-25,lze_slice,5_3_eco,,,,0,3,,,stage failed at the same pins
slice_d4649d8_flip,2026-12-25,lze_slice,3_place,74.3,0.0,17.9,,,11022.9,59500,lowest bank of each side column turned over; macros two rows up; 2 um halo
slice_d4649d8_flip,2026-12-25,lze_slice,4_cts,38.0,0.0,10.0,,,11173.7,60754,
slice_d4649d8_flip,2026-12-25,lze_slice,5_1_grt,16.1,0.0,10.0,0,,11205.5,61071,
slice_d4649d8_flip,2026-12-25,lze_slice,5_2_route,38.0,0.0,10.7,0,5,11205.5,61071,one output of page bank 0 near its top
slice_d4649d8_flip,2026-12-25,lze_slice,5_3_eco,33.5,0.0,9.9,0,0,11205.6,61072,the ECO's buffer at the pin closed it
slice_d4649d8_flip,2026-12-25,lze_slice,6_final SS,33.5,0.0,26.6,0,0,11205.6,61072,one corner a session; insertion delay 198.5 ps (views 190.6); slowest clock pin edge 68.1 ps
slice_d4649d8_flip,2026-12-25,lze_slice,6_final TT,126.7,0.0,20.0,0,0,11205.6,61072,insertion delay 149.0 ps (views 143.4); slowest clock pin edge 47.1 ps
slice_d4649d8_flip,2026-12-25,lze_slice,6_final FF,160.7,0.0,9.9,0,0,11205.6,61072,insertion delay 120.9 ps (views 117.0); 1746 hold buffers; sign-off placement grid macros routing and DRC (44 of 216 windows) passed
top_slice_d4649d8,2026-12-25,lze_top,3_place,-32.7,-32.7,17.4,,,177942.6,60537,same top netlist; slices by the views of slice_d4649d8_flip; die 664.8 x 415.5 um
top_slice_d4649d8,2026-12-25,lze_top,4_cts,-52.4,-204.0,5.7,,,178558.3,67158,trunk led at FF within -1.1 to 5.9 ps; 6808 hold buffers
top_slice_d4649d8,2026-12-25,lze_top,5_1_grt,,,,96,,,67158,first global route overflowed in the west channel; stopped before repair
top_density60,2026-12-25,lze_top,4_cts,-63.9,-270.0,2.5,,,,70971,placement density 0.60 (3_place -25.3 ps); 7706 hold buffers
top_density60,2026-12-25,lze_top,5_1_grt,-275.0,-62379.0,1.5,824,,,106340,overflow 0 and -309.8 ps before repair; not adopted
slice_d4649d8_bbda81a,2026-12-25,lze_slice,4_cts,18.8,0.0,10.0,,,,61233,same netlist; flow at bbda81a (scan_en trunk left to repair; buffers named apart from their nets)
slice_d4649d8_bbda81a,2026-12-25,lze_slice,5_1_grt,11.3,0.0,10.9,0,,,61825,
slice_d4649d8_bbda81a,2026-12-25,lze_slice,5_2_route,25.1,0.0,3.7,0,0,,61825,routed without a violation
slice_d4649d8_bbda81a,2026-12-25,lze_slice,5_3_eco,25.4,0.0,11.2,0,0,11300.6,62066,ECO hold repair on extracted wires
slice_d4649d8_bbda81a,2026-12-25,lze_slice,6_final SS,25.4,0.0,33.6,0,0,11300.6,62066,insertion delay 194.8 ps (views 186.3); slowest clock pin edge 68.2 ps
slice_d4649d8_bbda81a,2026-12-25,lze_slice,6_final TT,112.4,0.0,20.6,0,0,11300.6,62066,insertion delay 146.7 ps (views 140.9); slowest clock pin edge 47.2 ps
slice_d4649d8_bbda81a,2026-12-25,lze_slice,6_final FF,157.4,0.0,11.2,0,0,11300.6,62066,insertion delay 119.8 ps (views 115.6); 2250 hold buffers; sign-off placement grid macros routing and DRC (44 of 216 windows) passed; the current build/flow/lze_slice
top_bbda81a,2026-12-25,lze_top,3_place,33.8,0.0,15.8,,,177796.3,59276,top synthesized from RTL bbda81a by make synth-lze_top (43701 cells); slices by the views of slice_d4649d8_bbda81a
top_bbda81a,2026-12-25,lze_top,4_cts,-9.3,-19.6,6.0,,,178597.7,67003,trunk led at FF within -1.9 to 4.7 ps of 109.8 ps (SS 13 to 42 ps over 195.6); 7565 hold buffers
top_bbda81a,2026-12-25,lze_top,5_1_grt,,,,117,,,67003,first global route overflowed near (131 225) um in the west channel; stopped before repair
top_df29948,2026-12-25,lze_top,3_place,-26.5,-29.9,15.3,,,179440.6,68153,make synth-lze_top at df29948 (tapped trunk and conveyor; 47233 cells); scan_en from the mean clock arrival and bounded by the shift period
top_df29948,2026-12-25,lze_top,4_cts,-100.4,-2493.2,6.2,,,181049.5,85194,16305 hold buffers (about 6300 on scan inputs); trunk led at FF within -3.6 to +6.9 ps of 116.1 ps; worst path din_tready from u_data_dist.route_rd
top_df29948,2026-12-25,lze_top,5_1_grt,-252.5,-61264.9,-82.8,0,,,85194,first global route before repair; FF clock arrivals 1-99% over 63 ps against 37 ps on placement estimates
top_df29948,2026-12-25,lze_top,5_1_grt,-433.0,-481269.2,-38.2,157,,185339.5,134742,after repair: 27665 buffers from repair_design and about 20400 hold buffers; stage failed
top_df29948_density60,2026-12-25,lze_top,3_place,-65.1,-166.1,17.9,,,179324.7,67298,placement density 0.60
top_df29948_density60,2026-12-25,lze_top,4_cts,-118.1,-4617.4,-46.5,,,180896.7,84239,
top_df29948_density60,2026-12-25,lze_top,5_1_grt,-203.6,-23101.2,-38.5,0,,,84239,first global route before repair; stopped there, since repair took the course of the 0.70 run
slice_scan_mean,2026-12-25,lze_slice,4_cts,24.5,0.0,10.0,,,11292.9,61687,netlist of 64d811d; scan_en from the mean clock arrival and bounded by the shift period
slice_scan_mean,2026-12-25,lze_slice,5_1_grt,14.6,0.0,10.0,0,,11351.1,62009,
slice_scan_mean,2026-12-25,lze_slice,5_2_route,19.9,0.0,10.2,0,10,11351.1,62009,timed on placement estimates (router violations left)
slice_scan_mean,2026-12-25,lze_slice,5_3_eco,24.1,0.0,9.6,0,0,11352.0,62015,ECO closed the router's 10 violations
slice_scan_mean,2026-12-25,lze_slice,6_final SS,24.1,0.0,33.6,0,0,11352.0,62015,insertion delay 194.6 ps (views 186.0); port registers -6.1 to -0.2 ps from the mean
slice_scan_mean,2026-12-25,lze_slice,6_final TT,112.0,0.0,19.4,0,0,11352.0,62015,insertion delay 146.7 ps (views 140.8)
slice_scan_mean,2026-12-25,lze_slice,6_final FF,158.5,0.0,9.6,0,0,11352.0,62015,insertion delay 119.9 ps (views 115.7); 2331 hold buffers (2860 with scan_en from the ideal clock); the current build/flow/lze_slice
top_cafe598,2026-12-25,lze_top,3_place,-37.0,-81.4,16.9,,,179355.8,67639,make synth-lze_top at cafe598 (47246 cells); slices by the views of slice_scan_mean; 36 s
top_cafe598,2026-12-25,lze_top,4_cts,-46.1,-87.3,5.6,,,180437.2,79261,11306 hold buffers; trunk led at FF within -0.2 to +6.7 ps of 109.9 ps; worst path din_tready; 79 s
top_cafe598,2026-12-25,lze_top,5_1_grt,-161.4,-31655.4,-37.4,0,,,79261,first global route before repair
top_cafe598,2026-12-25,lze_top,5_1_grt,-404.6,-246928.2,-33.4,3,,184128.3,121501,after repair (26778 buffers from repair_design and about 15300 hold buffers) and a full reroute; stage failed
top_cafe598_nodesign,2026-12-25,lze_top,5_1_grt,-160.6,-31220.7,6.2,0,,181659.2,93483,same tree database; global route repaired for setup and hold only (no repair_design): 14802 hold buffers; 63 s; make at f22f23f gave the same; the current build/flow/lze_top
top_cafe598_density60,2026-12-25,lze_top,3_place,-21.1,-21.1,15.6,,,179319.1,66927,placement density 0.60; global route without repair_design
top_cafe598_density60,2026-12-25,lze_top,4_cts,-67.6,-197.6,2.8,,,180689.7,82591,
top_cafe598_density60,2026-12-25,lze_top,5_1_grt,-142.2,-36161.8,6.6,0,,182135.9,99953,-160.2 ps before repair; 21479 hold buffers on the route; not adopted
top_cafe598_route,2026-12-25,lze_top,5_1_grt,-146.6,-29439.4,5.1,0,,,,netlist of cafe598; slices on the M3 pin tracks (spine and slice step on 0.108 um)
top_cafe598_route,2026-12-25,lze_top,5_2_route,-22.7,-348.0,-22.6,0,0,,92017,178 s; ports at SS alone: dout_ -41.2 cmpl_ -18.6 din_tready +4.7 desc_ +11.3; the ECO stage after it was stopped (overflow 518 after 7135 repair and 3543 hold buffers)
top_4ada518,2026-12-25,lze_top,4_cts,-35.0,-61.2,-31.3,,,,85558,netlist of 4ada518 (47556 cells); hold repair stopped at its limit after 16431 buffers
top_4ada518,2026-12-25,lze_top,5_2_route,-110.4,-2409.8,-28.9,0,0,,105882,cmpl_data -108.8 and din_tready -107.4 (registers and logic far from the pins)
top_4ada518_leaves,2026-12-25,lze_top,3_place,65.3,0.0,18.0,,,179808.3,69498,chains stitched again along the tree's leaves; 556 cells of the west ports' cones in a region beside the pins
top_4ada518_leaves,2026-12-25,lze_top,4_cts,13.7,0.0,8.5,,,180058.1,74549,6385 hold buffers
top_4ada518_leaves,2026-12-25,lze_top,5_1_grt,3.7,0.0,6.8,0,,181199.5,87450,
top_4ada518_leaves,2026-12-25,lze_top,5_2_route,-17.4,-18.9,-4.5,0,0,181199.5,87450,86 s; 7 endpoints from din_tvalid into u_data_dist's credit counters (-13.8 ps alone at SS)
top_0a9fcd8,2026-12-25,lze_top,5_3_eco,11.5,0.0,5.9,0,0,,89732,ECO at flow 452b944 (tap names, scan budgets; setup margin 5 ps); sign-off's electrical then found 5 scan_en pins over the slew limit (0.3627 ns)
top_0a9fcd8,2026-12-25,lze_top,5_3_eco,-3.6,-3.6,5.4,0,0,181368.7,89849,ECO at d834d36 (slew repaired with 15% in hand); the flow's two-corner session; one endpoint (din_tready)
top_0a9fcd8,2026-12-25,lze_top,6_final SS,7.9,0.0,31.4,0,0,181368.7,89849,one corner a session; insertion delay 517.1 ps; port registers -18.0 to +21.3 ps from the mean
top_0a9fcd8,2026-12-25,lze_top,6_final TT,150.5,0.0,16.3,0,0,181368.7,89849,insertion delay 386.9 ps
top_0a9fcd8,2026-12-25,lze_top,6_final FF,248.8,0.0,8.3,0,0,181368.7,89849,insertion delay 313.2 ps; 21300 hold buffers; the current build/flow/lze_top
top_c4d0db0,2026-12-26,lze_top,6_final SS,30.7,0.0,30.9,0,0,180301.2,76676,one corner a session; new slice (137c40b); trunk stage and scan_en rebuild; insertion delay 585.8 ps; sign-off setup +49.9 ps
top_c4d0db0,2026-12-26,lze_top,6_final TT,219.5,0.0,15.2,0,0,180301.2,76676,insertion delay 436.2 ps
top_c4d0db0,2026-12-26,lze_top,6_final FF,282.0,0.0,7.6,0,0,180301.2,76676,insertion delay 350.8 ps; 8497 hold buffers; sign-off hold +7.7 ps; own clock report boundary skew -5.4 to +2.7 ps
release_1.0,2026-12-26,lze_slice,6_final SS,28.6,0.0,17.6,0,0,11481.5,63765,clean clone of 5ef1aef; same GDS as 137c40b (sha256 9b0522b0...); insertion delay 195.6 ps
release_1.0,2026-12-26,lze_slice,6_final TT,120.3,0.0,14.4,0,0,11481.5,63765,insertion delay 146.4 ps
release_1.0,2026-12-26,lze_slice,6_final FF,160.2,0.0,9.2,0,0,11481.5,63765,insertion delay 118.9 ps; 2177 hold buffers
release_1.0,2026-12-26,lze_top,6_final SS,30.4,0.0,26.2,0,0,180205.0,76674,clean clone of 5ef1aef; new grid; scan_en branch split; ECO slew round; insertion delay 536.9 ps
release_1.0,2026-12-26,lze_top,6_final TT,189.7,0.0,15.2,0,0,180205.0,76674,insertion delay 408.2 ps
release_1.0,2026-12-26,lze_top,6_final FF,283.8,0.0,8.2,0,0,180205.0,76674,insertion delay 334.8 ps; 8552 hold buffers
lanes4_first,2026-12-26,lze_slice_lanes4,3_place,67.3,0.0,17.7,,,,63721,four-lane derivative with patch 0001 only (58606 cells at the floorplan; 54.66% of the released outline); worst paths in the packer and at scan_out
lanes4_first,2026-12-26,lze_slice_lanes4,5_1_grt,19.5,0.0,10.4,0,,,66060,
lanes4_first,2026-12-26,lze_slice_lanes4,5_2_route,24.8,0.0,10.6,0,0,,66060,
lanes4_first,2026-12-26,lze_top_lanes4,6_final,14.2,0.0,7.3,0,0,,79009,top on the first four-lane slice; routed without a violation
lanes4_trial_6threads,2026-12-26,lze_top_lanes4,5_3_eco,,,,,0,,,patch 0010 with FLOW_THREADS=6; stopped with 6 pins over their slew limit after the ECO's one slew round
lanes4,2026-12-26,lze_slice_lanes4,3_place,65.9,0.0,17.4,,,9560.1,65322,patches 0001 to 0101 (59975 cells at the floorplan; 56.57% of the released outline)
lanes4,2026-12-26,lze_slice_lanes4,4_cts,27.0,0.0,10.0,,,9766.9,67182,
lanes4,2026-12-26,lze_slice_lanes4,5_1_grt,15.5,0.0,11.3,0,,9834.4,67902,
lanes4,2026-12-26,lze_slice_lanes4,5_2_route,17.9,0.0,11.8,0,0,9834.4,67902,
lanes4,2026-12-26,lze_slice_lanes4,6_final,26.7,0.0,8.2,0,0,9834.4,67906,sign-off: SIGNOFF PASS with --record (setup +34.3 ps, hold +9.3 ps)
lanes4,2026-12-26,lze_top_lanes4,3_place,103.2,0.0,19.1,,,13776.4,67867,
lanes4,2026-12-26,lze_top_lanes4,4_cts,6.2,0.0,6.2,,,14518.1,75646,
lanes4,2026-12-26,lze_top_lanes4,5_1_grt,-4.6,-4.6,5.3,0,,15521.7,87020,
lanes4,2026-12-26,lze_top_lanes4,5_2_route,0.2,0.0,0.1,0,0,15521.7,87020,
lanes4,2026-12-26,lze_top_lanes4,6_final,20.7,0.0,7.4,0,0,15096.2,81339,ECO slew rounds 22 -> 6 -> 2 -> 0 pins; 12303 hold buffers in the top
lanes4_0385f6a,2026-12-26,lze_slice_lanes4,5_1_grt,17.9,0.0,11.1,0,,10092.2,70224,clean clone of 0385f6a (patches 0001-0004 and 0010-0101)
lanes4_0385f6a,2026-12-26,lze_slice_lanes4,5_2_route,25.7,0.0,11.5,0,0,10092.2,70224,
lanes4_0385f6a,2026-12-26,lze_slice_lanes4,6_final,25.7,0.0,12.4,0,0,10099.0,70312,sign-off: SIGNOFF PASS with --record and --release (setup +35.3 ps; hold +12.2 ps)
lanes4_0385f6a,2026-12-26,lze_top_lanes4,3_place,106.7,0.0,15.9,,,13786.9,67929,
lanes4_0385f6a,2026-12-26,lze_top_lanes4,4_cts,3.7,0.0,5.9,,,14528.0,75895,
lanes4_0385f6a,2026-12-26,lze_top_lanes4,5_1_grt,35.8,0.0,6.9,0,,15517.3,86855,
lanes4_0385f6a,2026-12-26,lze_top_lanes4,5_2_route,-31.6,-33.4,-3.0,0,0,15517.3,86855,
lanes4_0385f6a,2026-12-26,lze_top_lanes4,6_final,49.8,0.0,7.5,,0,,,10153 hold buffers; one-corner FF report hold -2.1 ps; sign-off hold/func/FF -2.6 ps on 68 din_ endpoints (SIGNOFF FAIL)
lanes4_32b9565,2026-12-26,lze_top_lanes4,6_final,40.1,0.0,7.5,13,0,15030.0,80290,patch 0102: second hold repair of the eng_clk inputs (929 more buffers); ECO global route overflow 13 and router violations 0; one-corner reports SS setup +12.8 ps and FF hold +7.6 ps; sign-off: SIGNOFF PASS with --record and --release (setup +47.3 ps; hold +7.8 ps)
eco1_e2319fd,2026-12-27,lze_top_lanes4_eco1,eco1,-136.4,-4908.9,4.9,110,0,15239.5,81882,ECO stage on release 1.1's final top with the leaner RTL: 1841 cells added and 249 removed; 58 hold buffers; 3142 nets routed again; flow figures after two repair rounds on extraction
eco1_8312c7f,2026-12-27,lze_top_lanes4_eco1,eco1,-147.7,-4360.5,4.4,114,0,,81949,ECO stage with the reuse checked against the routed layout and released cells locked through repair: 1908 cells added and 249 removed; 103 hold buffers; 3233 nets routed again; 3 pins over slew; flow figures after two repair rounds on extraction
lanes4_0b989bd,2026-12-27,lze_top_lanes4,3_place,100.7,0.0,15.9,,,13746.1,67498,channels of 11.934 um (slice step 130.248 um) and the west spine 25.380 um; pins where they were
lanes4_0b989bd,2026-12-27,lze_top_lanes4,4_cts,24.6,0.0,6.8,,,14280.0,72991,
lanes4_0b989bd,2026-12-27,lze_top_lanes4,5_1_grt,-2.6,-2.7,6.8,0,,14914.7,79998,
lanes4_0b989bd,2026-12-27,lze_top_lanes4,5_2_route,-35.0,-55.9,-2.3,0,0,14914.7,79998,
lanes4_0b989bd,2026-12-27,lze_top_lanes4,6_final,19.5,0.0,4.8,0,0,14767.9,78000,8595 hold buffers; one-corner reports SS setup +19.5 ps and FF hold +4.2 ps
top_0b989bd,2026-12-27,lze_top,3_place,67.7,0.0,19.8,,,13733.1,67713,released block on channels of 11.934 um
top_0b989bd,2026-12-27,lze_top,4_cts,6.8,0.0,5.2,,,14434.1,75333,
top_0b989bd,2026-12-27,lze_top,5_1_grt,-42.8,-112.7,6.8,0,,15260.7,82742,
top_0b989bd,2026-12-27,lze_top,5_2_route,-64.2,-71.0,3.4,0,0,15260.7,82742,
top_0b989bd,2026-12-27,lze_top,6_final,-36.1,-36.1,-3.9,0,0,15092.6,80576,9476 hold buffers; one-corner reports SS setup -36.0 ps on one endpoint (slice 5's scan_out[2] to the port scan_out[22]) and FF hold +0.3 ps; the ECO's setup repair stopped on its area trade (RSZ-9933); not signed off
eco1_9c09423,2026-12-27,lze_top_lanes4_eco1,eco1,-192.8,-9782.6,7.1,152,0,,79503,ECO stage on the top of 0b989bd with the netlist change proved by SAT: 1776 cells added and 273 removed; 41 hold buffers; 3053 nets routed again; sign-off frozen and equiv pass
eco1_7be783f,2026-12-27,lze_top_lanes4_eco1,eco1,-21.0,-31.0,5.0,122,0,,80246,ECO stage with the held uncut end (dout_tready off the end choice) and the ECO repair's area trade: 2516 cells added and 270 removed; 40 hold buffers; 4088 nets routed again
eco1_1788489,2026-12-27,lze_top_lanes4_eco1,eco1,-50.0,-502.8,7.1,135,0,,80036,ECO stage with the ready flags registered: 2312 cells added and 276 removed; 38 hold buffers; 3510 nets routed again; worst from cmpl_ready into the patched port record
eco1_156148e,2026-12-27,lze_top_lanes4_eco1,eco1,-23.9,-95.4,7.1,116,0,,80158,ECO stage with the last gate of each changed cone pulled to its register: 2434 cells added and 276 removed; 38 hold buffers; 3922 nets routed again; sign-off frozen and equiv pass; worst on the released order path into out_valid_q
top_47befc8,2026-12-28,lze_top,5_3_eco,13.2,0.0,7.6,22,0,15093.9,80618,ECO stage with the port chain thinned (13 of 20 one-load buffers out of slice 5's scan_out[2] path to scan_out[22]) and hold repaired again on the routed wires (108 nets routed again)
top_47befc8,2026-12-28,lze_top,6_final,14.0,0.0,7.6,0,0,15093.9,80618,9531 hold buffers; one-corner reports SS setup +12.6 ps and FF hold +7.6 ps
slice_6d72359,2026-12-28,lze_slice,5_1_grt,16.3,0.0,11.2,0,,8965.1,63026,token packer with the abort at the last word mended; laid out again from RTL
slice_6d72359,2026-12-28,lze_slice,5_2_route,23.1,0.0,11.5,0,5,8965.1,63026,
slice_6d72359,2026-12-28,lze_slice,6_final,28.8,0.0,11.4,0,0,8966.1,63034,views SS setup +23.1 ps and hold +21.8 ps; FF hold +7.5 ps
top_6d72359,2026-12-28,lze_top,5_1_grt,20.6,0.0,5.8,0,,14736.0,78419,slices of 6d72359; channels of 11.934 um
top_6d72359,2026-12-28,lze_top,5_2_route,27.2,0.0,5.5,0,0,14736.0,78419,
top_6d72359,2026-12-28,lze_top,6_final,38.0,0.0,7.6,0,0,14484.3,75174,ECO stage: no port path short of setup and hold met on the routed wires; views SS setup +41.7 ps; FF hold +6.1 ps
lanes4_6d72359,2026-12-28,lze_slice_lanes4,5_1_grt,22.9,0.0,10.0,0,,10085.9,71458,four-lane slice with the token packer of 6d72359
lanes4_6d72359,2026-12-28,lze_slice_lanes4,5_2_route,32.8,0.0,10.6,0,0,10085.9,71458,
lanes4_6d72359,2026-12-28,lze_slice_lanes4,6_final,32.8,0.0,11.1,0,0,10096.3,71589,views SS setup +32.8 ps and hold +22.9 ps; FF hold +10.9 ps
lanes4_6d72359,2026-12-28,lze_top_lanes4,5_1_grt,-0.2,-0.2,5.0,0,,14827.3,78835,slices of 6d72359; channels of 11.934 um
lanes4_6d72359,2026-12-28,lze_top_lanes4,5_2_route,-37.1,-416.7,-8.7,0,0,14827.3,78835,
lanes4_6d72359,2026-12-28,lze_top_lanes4,6_final,13.0,0.0,7.6,0,0,15063.7,81654,views SS setup +26.7 ps; FF hold +6.0 ps
eco1_6d72359,2026-12-28,lze_top_lanes4_eco1,eco1,-30.1,-53.2,6.4,,,,83712,ECO stage on the four-lane top of 6d72359: 2329 cells added and 271 removed; 35 hold buffers; 3715 nets routed again
eco1_all_44ffe10,2026-12-29,lze_top_lanes4_eco1,eco1_repaired,-127.3,-955.8,7.1,,,,,trial: every released net given a buffer at its driver for its new loads and held against repair (609 nets); after repair before the route; dropped
eco1_44ffe10,2026-12-29,lze_top_lanes4_eco1,eco1,-0.7,-0.7,7.0,77,0,,83588,ECO stage with buffers at the nine ports it loads and the 26 released nets under 40 ps that gain new loads given a buffer at the driver and held against repair: 2205 cells added and 271 removed; 26 hold buffers; 3335 nets routed again
