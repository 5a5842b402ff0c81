run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
place_dru_slice_0,dru_slice,place,-20.1,-411.5,-5.2,0.10,0,3094,23931,uncommitted
place_dru_slice_1,dru_slice,place,-608.4,-365098.0,-5.1,0.0996,0,10022,79374,uncommitted
place_dru_frontend_1,dru_frontend,place,-297.7,-840623.8,11.5,0.0988,0,6664,46776,uncommitted
place_dru_slice_2,dru_slice,place,-309.6,-187706.9,-4.1,0.141,0,7081,53161,uncommitted
place_dru_frontend_2,dru_frontend,place,-220.5,-576154.9,17.4,0.100,0,6594,45645,uncommitted
place_dru_top_1,dru_top,place,-270.5,-6068.6,17.5,0.297,0,2021,20283,uncommitted
place_dru_slice_3,dru_slice,place,1.5,0.0,-4.8,0.0997,0,5740,37027,uncommitted
place_dru_frontend_3,dru_frontend,place,-58.1,-351.3,3.5,0.0998,0,5568,33949,uncommitted
place_dru_slice_4,dru_slice,place,8.2,0.0,-0.1,0.0997,0,5734,36753,uncommitted
place_dru_frontend_4,dru_frontend,place,-8.6,-8.6,3.4,0.0988,0,5568,33823,uncommitted
place_dru_top_2,dru_top,place,-94.3,-2669.3,14.8,0.299,0,2031,19894,uncommitted
place_dru_slice_5,dru_slice,place,6.7,0.0,-3.8,0.1000,0,5695,36450,uncommitted
place_dru_frontend_5,dru_frontend,place,-8.6,-8.6,3.4,0.0988,0,5568,33823,uncommitted
place_dru_top_3,dru_top,place,-35.0,-1284.0,14.9,0.300,0,2009,19851,uncommitted
cts_dru_slice_1,dru_slice,cts trial,n/a,n/a,66.0,n/a,n/a,n/a,n/a,uncommitted
place_dru_slice_6,dru_slice,place,10.9,0.0,-3.8,n/a,0,5701.2,36479,221166d
place_dru_frontend_6,dru_frontend,place,-48.7,-273.3,3.5,n/a,0,5569.0,33949,221166d
place_dru_top_6,dru_top,place,-99.5,-794.9,13.9,n/a,0,2044.0,19613,221166d
place_dru_top_4,dru_top,place,-99.5,-794.9,13.9,0.299,0,2044,19613,uncommitted
place_dru_top_7,dru_top,place,-27.9,-27.9,13.9,n/a,0,2056.1,19715,579a0fa
cts_dru_slice_2,dru_slice,cts probe,-351.9,-4933.1,-74.3,n/a,n/a,n/a,n/a,713161d
grt_dru_slice_1,dru_slice,grt probe,n/a,n/a,n/a,31292,n/a,n/a,n/a,ad2476a
route_dru_frontend_1,dru_frontend,signoff,-0.7,-0.7,5.7,0,0,6178.9,n/a,23e870e
cts_dru_top_1,dru_top,cts probe,n/a,n/a,-178.1,n/a,n/a,n/a,n/a,f88ee30
grt_dru_top_1,dru_top,grt,-129.7,-1615.7,-209.9,0,n/a,n/a,n/a,fdf83b2
route_dru_slice_1,dru_slice,signoff,-37.5,-1099.9,0.5,0,0,6565.3,n/a,f88ee30
route_dru_top_1,dru_top,signoff,-66.1,n/a,-252.5,0,11,2190.0,n/a,fdf83b2
cts_dru_top_2,dru_top,grt pre-route repair,-5.7,-1040.3,-8.2,n/a,n/a,n/a,15473,52df2b4
grt_dru_top_2,dru_top,grt (M5 straps over the core; stopped in repair),-368.2,n/a,n/a,n/a,n/a,n/a,n/a,uncommitted
grt_dru_top_3,dru_top,grt (stopped in repair),-411.4,n/a,n/a,0,n/a,n/a,n/a,52df2b4
eco_dru_frontend_1,dru_frontend,signoff (ECO installed as final; SIGNOFF PASS),0.3,0.0,5.7,0,0,6178.9,n/a,6a13eca
grt_dru_top_4,dru_top,grt after repair (resistance-aware),0.2,n/a,11.0,0,n/a,n/a,n/a,6bba765
route_dru_top_4,dru_top,signoff,-129.1,-21857.1,-2.1,0,0,2318.6,16552,3334240
grt_dru_top_5,dru_top,grt after repair (balance to the partitions' registers),-58.5,-1331.9,6.1,0,n/a,n/a,n/a,f07a834
route_dru_top_5,dru_top,signoff (first top by make; flow finish),-79.2,-2268.8,-8.6,0,0,2380.8,17253,f07a834
eco_dru_top_5,dru_top,ECO (not installed),-255.3,n/a,-19.8,n/a,11591,n/a,n/a,97a4616
route_dru_frontend_2,dru_frontend,ECO installed (rebuild by make),4.4,n/a,10.2,0,9,n/a,n/a,97a4616
route_dru_slice_2,dru_slice,flow finish (rebuild by make; ECO routing),-68.0,n/a,5.6,0,0,n/a,n/a,97a4616
route_dru_frontend_3,dru_frontend,signoff (flow finish; no ECO),0.5,0.0,6.4,0,0,6178.3,35307,2830f8e
route_dru_slice_3,dru_slice,signoff (flow finish; no ECO),-68.0,-1259.3,-3.3,0,0,6590.5,42016,2830f8e
eco_dru_frontend_trial_c,dru_frontend,ECO trial C (not installed; runs/eco_route_1.rst),0.7,n/a,10.9,n/a,0,n/a,n/a,2b62dee
grt_dru_top_6,dru_top,grt after repair (balance missed bus registers),-304.8,-3419.8,n/a,0,n/a,n/a,n/a,2830f8e
route_dru_top_6,dru_top,signoff (flow finish),-267.8,-67430.0,-22.4,0,0,2593.5,19375,2830f8e
grt_dru_top_7,dru_top,grt after repair (balance of every head; partitions of 2830f8e),-165.7,-335.7,3.6,0,n/a,n/a,n/a,38f1485
place_dru_slice_7,dru_slice,place (group mux select a cycle early),22.2,0.0,-9.7,n/a,0,5931.7,38607,38f1485
place_dru_frontend_7,dru_frontend,place (the placement routed at 7f3df7d),-7.9,-15.2,3.8,n/a,0,5694.2,34590,38f1485
grt_dru_top_8,dru_top,grt stopped on GRT-0116 after the design repair (new grid; partitions of 2830f8e),20.9,n/a,-27.6,0,n/a,n/a,n/a,08f8b6e
route_dru_frontend_4,dru_frontend,signoff (flow finish; SIGNOFF PASS),1.2,0.0,8.0,0,0,6186.2,35374,7f3df7d
route_dru_slice_4,dru_slice,signoff (flow finish; SIGNOFF FAIL on a net named like its buffer),-20.0,-317.0,2.0,0,0,6433.4,40044,7f3df7d
grt_dru_top_9a,dru_top,grt (register trunk and shared padding; grt_post.tcl; 3 threads; partitions of 2830f8e),12.2,n/a,-10.8,0,n/a,n/a,n/a,5004b54+trial
grt_dru_top_9b,dru_top,grt (as 9a with a setup margin of 20 ps),-132.6,n/a,-4.1,0,n/a,n/a,n/a,5004b54+trial
grt_dru_slice_6,dru_slice,grt stopped on GRT-0116 (31 gcells over after ten rounds; ORFS's incremental round),n/a,n/a,n/a,31,n/a,n/a,n/a,5004b54
place_dru_slice_8,dru_slice,place (fill entries hold their next word; soft blockages beside the macro row),27.5,0.0,-4.5,n/a,0,6038.1,38653,667513a
route_dru_slice_5,dru_slice,signoff (flow finish; SIGNOFF OPEN: slack and electrical),-23.1,-729.4,-1.2,0,0,6592.1,40649,667513a
eco_dru_slice_1,dru_slice,sign-off ECO (halo 0.3 um; stopped with 12 to 14 route markers; not installed),2.2,n/a,6.6,n/a,14,n/a,n/a,667513a
route_dru_frontend_5,dru_frontend,signoff (flow finish; SIGNOFF PASS),1.2,0.0,8.0,0,0,6186.2,35374,667513a
b0_dru_frontend_2,dru_frontend,B0 ECO (502 cells added; route stopped with 14 markers; not measured),5.1,n/a,5.0,n/a,14,n/a,n/a,667513a
grt_dru_top_10a,dru_top,grt stopped on GRT-0116 (18 tracks over at 18% adjustment; partitions of 667513a),n/a,n/a,n/a,18,n/a,n/a,n/a,a67321a
grt_dru_top_10b,dru_top,grt stopped on GRT-0116 (48 tracks over at 15% adjustment),n/a,n/a,n/a,48,n/a,n/a,n/a,a67321a+trial
route_dru_top_10,dru_top,routed and signed off (SIGNOFF FAIL: pending clocks row; open slack electrical ir levels),-94.7,-12870.0,-5.8,0,0,2170.5,15759,8dbfeec
eco_dru_slice_2,dru_slice,sign-off ECO whole reroute (repairs timed changed nets on wire-load models; after -22.0),-22.0,n/a,6.5,n/a,0,n/a,n/a,25d0303+scratch
eco_dru_slice_3,dru_slice,sign-off ECO with the estimate (setup repair stalled at -7.5 then GRT-0703; stopped),-7.5,n/a,n/a,n/a,n/a,n/a,n/a,8dbfeec+scratch
b0_dru_frontend_3,dru_frontend,B0 ECO whole reroute; SIGNOFF PASS dru_frontend-b0,2.0,0.0,3.8,0,0,6248.7,35876,1e4cca3
b0_dru_slice_3,dru_slice,B0 ECO whole reroute (route clean; report stopped on PSM-0069: 78 cells flipped by the legalization restore),-27.8,n/a,-6.0,0,0,n/a,n/a,1e4cca3
eco_dru_top_1,dru_top,sign-off ECO trial on run 10 (routed balance; repairs; fresh global and detailed route clean; not signed off),-56.7,n/a,-6.0,0,0,n/a,n/a,7eb56f3+scratch
grt_dru_slice_7a,dru_slice,grt trial: setup margin 25 ps after global routing (hold repair blocked; not routed),19.6,n/a,-30.5,0,n/a,n/a,n/a,a827f42+trial
grt_dru_slice_7b,dru_slice,grt trial: margin 25 ps then a hold-only round at margin 0 (not routed),-2.95,n/a,-30.5,0,n/a,n/a,n/a,a827f42+trial
grt_dru_slice_7c,dru_slice,grt trial: margin 0 on the new floorplan (stopped in detailed route),-2.18,n/a,-26.9,0,n/a,n/a,n/a,a827f42+trial
route_dru_slice_7,dru_slice,routed; hold_branch 43 buffers; eco_vt 70 swaps; SIGNOFF PASS dru_slice,1.68,0.0,3.93,0,0,6601.0,40667,7083fa2
grt_dru_top_11t,dru_top,grt trial on the slice views of commit 667513a (scaled estimate; scratch; not routed),-3.34,n/a,11.2,0,n/a,n/a,n/a,a827f42+trial
grt_dru_top_11,dru_top,global routing of run 11 (scaled estimate; scan_out[0] chain tail 400 um from its port),-168.3,n/a,11.0,0,n/a,n/a,n/a,a827f42
grt_dru_top_12,dru_top,global routing of run 12 (scaled estimate),-6.79,n/a,11.03,0,n/a,n/a,n/a,af85aa0
route_dru_top_12,dru_top,detailed route stopped in pass 18 (457 markers after pass 16),n/a,n/a,n/a,0,2143,n/a,n/a,af85aa0
grt_dru_top_12t,dru_top,grt trial on run 12's tree: design repair on the platform's figures (scratch; route stalled at 71 markers in passes 15-17),-15.73,n/a,0.04,0,n/a,n/a,n/a,af85aa0+trial
b0_dru_frontend_8,dru_frontend,B0 ECO + flavour swaps; SIGNOFF PASS dru_frontend-b0,6.63,n/a,3.78,0,0,n/a,n/a,7dd05d2
b0_dru_slice_8a,dru_slice,B0 ECO + flavour swaps (flow's extraction; not signed off),5.40,n/a,-4.83,0,0,n/a,n/a,7dd05d2
b0_dru_slice_8c,dru_slice,B0 ECO with hold branch + flavour swaps (flow's extraction; not signed off),-1.36,n/a,-7.44,0,0,n/a,n/a,a4da888
place_dru_top_12t,dru_top,placement trial: global placement to overflow 0.15 on run 12's floorplan (scratch; fullest spine window 51%),44.0,0.0,-5.4,n/a,n/a,n/a,18355,ee8b0b8+trial
grt_dru_top_13,dru_top,global routing of run 13 (scaled estimate),0.16,n/a,11.01,0,n/a,n/a,n/a,ee8b0b8
route_dru_top_13,dru_top,routed clean after 6 passes + flavour swaps; signoff setup/hold figures,8.1,0.0,1.5,0,0,1989,n/a,ee8b0b8
b0_dru_frontend_9,dru_frontend,B0 ECO + flavour swaps; SIGNOFF PASS dru_frontend-b0,5.27,n/a,3.78,0,0,n/a,n/a,e35ccbf
b0_dru_slice_9,dru_slice,B0 ECO with hold repairs keeping 25 ps of setup + flavour swaps (flow's extraction; not signed off),5.05,n/a,-3.10,0,0,n/a,n/a,e35ccbf
b0_dru_top_13,dru_top,B0 ECO on run 13 (partition B0 views): 767 cells added; whole reroute stopped at 2 markers after pass 30 (not extracted),n/a,n/a,n/a,0,2,n/a,n/a,e35ccbf
b0_dru_slice_9s,dru_slice,signoff of the third B0 try: SIGNOFF FAIL dru_slice-b0 (hold -3.2 ps at FF; 4 clock pins and 1 data pin over 120 ps),n/a,n/a,-3.23,0,0,n/a,n/a,e35ccbf
b0_dru_top_13t,dru_top,B0 trial on run 13 with drivers sized up first (scratch; four threads; slice A0 views): 284 cells added (1.93%); whole reroute clean in 17 passes; own extraction,1.38,n/a,2.63,0,0,n/a,n/a,96a5bd4
b0_dru_frontend_10,dru_frontend,B0 ECO + flavour swaps with the B0 scripts of 06cd06b; SIGNOFF PASS dru_frontend-b0,6.63,n/a,3.78,0,0,n/a,n/a,06cd06b
b0_dru_slice_10,dru_slice,fourth B0 try: first round (sizing first; no hold branch) + flavour swaps; flow extraction; second round route kept 4 markers (not finished),5.05,n/a,-3.77,0,4,n/a,n/a,06cd06b
b0_dru_slice_11,dru_slice,fifth B0 try: first round of 06cd06b + second round (2 splits; 6 hold buffers; no sizing) routed clean; signoff setup/hold figures,0.96,0.0,3.97,0,0,6690.7,n/a,f88f7e3
b0_dru_slice_11s,dru_slice,signoff of the fifth B0 try: SIGNOFF OPEN dru_slice-b0 (28 passed; electrical open on 4 frozen clock pins under a tool: row),0.96,n/a,3.97,0,0,6690.7,n/a,f88f7e3
b0_dru_top_13f,dru_top,B0 first round on run 13 with the partitions final B0 views: 285 added; whole reroute held 2 markers pass 17-24; 4 after marker round 1; 12 in round 2 (stopped as not converging),n/a,n/a,n/a,0,12,n/a,n/a,88bcf39
grt_dru_slice_12,dru_slice,global routing on the RTL of 55559ea,-1.55,n/a,11.01,0,n/a,n/a,n/a,55559ea
grt_dru_frontend_12,dru_frontend,global routing on the RTL of 55559ea,-0.82,n/a,11.00,0,n/a,n/a,n/a,55559ea
route_dru_frontend_12,dru_frontend,flow finish + swaps (11 cells); SIGNOFF PASS dru_frontend,5.51,0.0,7.82,0,0,6168.5,35159,b7069cf
route_dru_slice_12,dru_slice,flow finish + swaps (12 cells); SIGNOFF OPEN dru_slice (electrical: 2 pins at 166.8 ps),5.92,0.0,3.40,0,0,6498.8,39724,b7069cf
eco_dru_slice_12h,dru_slice,transition step (4 buffers) with changed nets and neighbours rerouted: 484 markers after 20 passes and 2758 after a marker round; stopped,n/a,n/a,n/a,0,2758,n/a,n/a,1789d99
eco_dru_slice_12a,dru_slice,transition step with the whole level rerouted + swaps: 19 pins over (up to 186.6 ps); not kept,5.13,n/a,6.43,0,0,n/a,n/a,323ace8
grt_dru_top_12a,dru_top,global routing at 55559ea: fence store's loads on the fill counters; stopped,-45.06,-1197.4,11.02,0,n/a,n/a,n/a,55559ea
grt_dru_top_12,dru_top,global routing at b7069cf,24.04,n/a,11.01,0,n/a,n/a,n/a,b7069cf
route_dru_top_12,dru_top,route + swaps at an 8 ps hold margin (29 cells); SIGNOFF FAIL dru_top (clocks: 3 clock pins at 62.5 ps at TT),22.08,0.0,1.58,0,0,n/a,16173,97f9fa8
eco_dru_slice_13s,dru_slice,split buffer on net8629 with its two nets routed alone: 34 markers through 17 passes and 357 after a marker round; stopped,n/a,n/a,n/a,0,357,n/a,n/a,uncommitted
grt_dru_slice_13,dru_slice,global routing with a 60 um wire bound (409 buffers on 389 nets),0.27,n/a,11.01,0,n/a,n/a,n/a,582e81f
route_dru_slice_13,dru_slice,flow finish + swaps (9 cells); SIGNOFF OPEN dru_slice (electrical: 4 pins up to 162.8 ps at FF),11.55,0.0,5.21,0,0,6569.6,40138,582e81f
b0_dru_frontend_13,dru_frontend,B0 on the front end of route_partitions_12 (547 added); SIGNOFF PASS dru_frontend-b0,2.88,0.0,3.90,0,0,6234.0,35706,582e81f
grt_dru_top_13,dru_top,global routing on the slice of 582e81f with the leaf-reach buffer,17.56,n/a,11.00,0,n/a,n/a,n/a,582e81f
route_dru_top_13,dru_top,route + swaps at an 8 ps hold margin (2 cells); SIGNOFF OPEN dru_top (levels: slice open),26.17,0.0,3.40,0,0,n/a,16194,582e81f
route_partitions_14,dru_slice,row split ECO + swaps (23 cells); SIGNOFF PASS dru_slice,11.38,0.0,5.22,0,0,6570.1,40139,030e468
route_dru_top_14,dru_top,rebuilt on the slice of e8fb6bb; SIGNOFF FAIL dru_top (clocks; electrical open),28.23,0.0,1.74,0,0,n/a,16227,030e468
route_partitions_15,dru_slice,ECO stage again with the held nets' guides kept (DEF SPEF and netlist as route_partitions_14); SIGNOFF PASS dru_slice,11.38,0.0,5.22,0,0,6570.1,40139,0e5c97b
b0_dru_slice_15,dru_slice,B0 on route_partitions_15 (406 added; 2 splits in the second round); SIGNOFF PASS dru_slice-b0,9.26,0.0,3.11,0,0,6624.9,40545,0e5c97b
route_dru_top_15t,dru_top,named edits (input440 as BUFx4f) + swaps by hand; SIGNOFF FAIL dru_top (slack: hold -1.24 ps on scan_in[3]; levels),29.23,n/a,-1.24,0,0,n/a,n/a,5022e06
route_dru_top_15,dru_top,named edits (input440 as BUFx2 RVT) + swaps (6 cells); SIGNOFF FAIL dru_top (levels only: run started during the slice's run),29.23,0.0,1.25,0,0,2234.2,n/a,0e5c97b
route_dru_top_15r,dru_top,whole sign-off run again on route_dru_top_15's layout after the slice's run; SIGNOFF PASS dru_top (power 442.1 mW; IR 1.52%),29.23,0.0,1.25,0,0,2234.2,16250,c825f20
b0_dru_slice_16,dru_slice,B0 second round again with repair_design's buffer padded (406 added); SIGNOFF PASS dru_slice-b0,9.26,0.0,3.11,0,0,6624.9,40545,70af072
b0_dru_top_16a,dru_top,B0 first round clean (373 added); second round kept 2 M2 shorts at repair_design's buffers; stopped,14.82,n/a,3.89,0,2,n/a,n/a,b96e72a
b0_dru_top_16b,dru_top,B0 first round again on the slice's new B0 views; 1 M2 spacing marker at u_slice1's edge kept through marker and window rounds; stopped,n/a,n/a,n/a,0,1,n/a,n/a,70af072
