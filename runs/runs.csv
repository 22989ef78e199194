run,level,outline_um,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,utilization_pct,cells,note
xc_port_place_trial,xc_port,220.1x110.2,3_6 place repair,-236.1,-159381.3,-0.2,0,,9198+2809,51.0,79437,egress adaptation loop 33 levels deep; outline enlarged for the trial
xc_port_planned_outline,xc_port,150.1x75.1,2_2 macro placement (failed),,,,,,8291+2809,104,76096,MPL-0065: the cells do not fit the planned outline
xc_top_place_trial_1,xc_top,680.4x320.5,3_6 place repair,-902.7,-3979.1,0.0,0,,6859+145480,70.6,39824,chains ended on partition scan_out; unbuffered 500 um wire to the west edge
xc_top_place_trial_2,xc_top,680.4x320.5,3_6 place repair,-454.4,-1353.8,0.0,0,,6886+145480,70.6,39666,chains start on partition chains; scan_in port wire to partition pin left unbuffered
xc_top_place_trial_3,xc_top,680.4x320.5,3_6 place repair,8.8,0.0,0.0,0,,6918+145480,70.6,39796,buffer beside every partition chain pin; setup met at ideal clocks
xc_port_place_second_1,xc_port,220.1x110.2,3_6 place repair,-97.7,-69121.5,-0.2,0,,9117+2809,50.4,74912,RTL of f67e941: band multiply-adds and credit compare in the loop
xc_port_place_second_2,xc_port,220.1x110.2,3_6 place repair,-9.6,-338.7,-0.2,0,,9078+2809,50.5,74200,commit 607926a: registered band bounds and credit flag
xc_port_place_second_3,xc_port,220.1x110.2,3_6 place repair,-68.2,-38203.9,-0.2,0,,9122+2809,50.7,74491,commit c496cbf: merged class bits; reverted in 35f78ac
xc_port_place_third,xc_port,220.1x110.2,3_6 place repair,-27.9,-4187.2,-0.2,0,,9110+2809,50.6,74930,commit 3bc3fb5: output FIFO as a ring; taken on to the clock tree
xc_port_cts_trial_cts,xc_port,220.1x110.2,4_1 clock tree,-130.2,-86900.0,9.2,,,9739+2809,53.3,80082,netlist of f67e941; BUFx16f tree; register latency 294 to 370 ps at SS; tx_ready into the output FIFO clock gates
xc_port_cts_trial_grt,xc_port,220.1x110.2,5_1 global route,-137.7,-107038.8,0.4,0,,9803+2809,53.6,80783,netlist of f67e941; global-route parasitics; register latency 305 to 414 ps at SS; detailed route not run
xc_port_cts_second_cts,xc_port,220.1x110.2,4_1 clock tree,-55.0,-33109.1,10.0,,,,,,commit 3bc3fb5; repair log figures on placement parasitics; repair began at -285 ps from the unrepaired placement
xc_port_cts_second_grt,xc_port,220.1x110.2,5_1 global route,-160.5,-90391.4,-16.5,0,,9729+2809,53.3,80360,commit 3bc3fb5; global-route parasitics; register latency 311 to 425 ps at SS; detailed route not started
xc_top_route_trial_place,xc_top,680.4x320.5,3_6 place repair,9.7,0.0,0.0,0,,6919+145480,70.6,39795,abstract of the placed partition without a tree; figures are estimates
xc_top_route_trial_cts_1,xc_top,680.4x320.5,4_1 cts (stopped),-13545.4,-14392835.0,,,,,,,stock tree: 2940 delay buffers (13.8 ns) against a 2883 fF partition clock pin
xc_top_route_trial_cts_2,xc_top,680.4x320.5,4_1 cts (stopped),,,,,,,,,partition pins from the nearest tree net: 129 to 517 ps; tree absent from the east spine
xc_top_route_trial_cts_3,xc_top,680.4x320.5,4_1 cts,-358.4,-7206.2,-77.8,,,7288+145480,70.8,54137,clock pin 5 fF in run-time views; pins 534 to 573 ps; registers 482 to 616 ps; cells with taps
xc_top_route_trial_grt,xc_top,680.4x320.5,5_1 global route,-308.9,-4119.6,-32.3,0,,7838+145480,71.0,61736,scan chains between partitions fail setup in func mode; flow-mode figures; cells with taps
xc_port_cts_second_d_place,xc_port,220.1x110.2,3_6 place repair,-82.6,-52295.4,,0,,,,,commit 8221be5 (issue flop); flow's repair log figure
xc_port_cts_second_d_grt,xc_port,220.1x110.2,5_1 global route,-141.2,-88149.2,-10.7,0,,9677+2809,53.0,79850,commit 8221be5; global-route parasitics; register latency 310 to 386 ps at SS; carried to operand path with 60 ps of skew
xc_port_cts_second_f_grt,xc_port,220.1x110.2,5_1 global route,-56.2,-14547.0,-16.8,0,,9440+2809,52.0,77299,commit 8750815 with placement density 0.75; register latency 294 to 360 ps at SS
xc_port_route_f,xc_port,220.1x110.2,6 final (routed),-86.2,-19566.0,-13.1,0,0,9350+2809,52.0,77299,commit 8750815 (class-merge ports unconnected; fixed in f03140e); sign-off's figures at SS and FF on extracted parasitics; 8 router passes in 2 hours
xc_top_trunk_g,xc_top,680.4x320.5,5_1 global route,-247.9,-3878.2,,0,,,71,,abstract of the partition's clock tree; stock builder: 108 delay buffers; partition pins 607 ps; registers 770 ps; estimates
xc_top_trunk_h,xc_top,680.4x320.5,5_1 global route,-197.0,-25254.1,-139.0,0,,,71,,own partition trunk and root delay; pins 385 to 512 ps; register skew 282 ps; sign-off's func mode on global-route parasitics; estimates
xc_top_fence_j,xc_top,680.4x320.5,3_5 detailed placement (failed),,,,,,,,,column fences: DPL-0036 after 31 minutes; withdrawn
xc_port_freeze_grt,xc_port,220.1x110.2,5_1 global route,-112.7,-39118.0,11.6,0,,,,,frozen RTL f03140e with 20 ps margins (31a383d); worst path a configuration clock gate's enable; register latency 250 to 355 ps at SS
xc_port_freeze_route,xc_port,220.1x110.2,5_2 detailed route,-111.7,-42750.4,8.7,0,0,,,,10 router passes in 2 h 13 min at 28.6 GB; extracted parasitics
xc_port_freeze_eco,xc_port,220.1x110.2,6 final after threshold-voltage ECO,-34.2,-956.2,met,0,0,12631,53.7,,1959 cells swapped without routing; sign-off's figures at SS (setup) and every corner (hold met); SLVT 10.1%
xc_top_k,xc_top,680.4x320.5,6 final (run h routing) after threshold-voltage ECO,-92.6,-1269.0,-13.5,0,6,,,,run h's routing on the partition of f03140e; 3 cells swapped; sign-off's figures; hold at FF
xc_port_rebuild_place,xc_port,220.1x110.2,3_6 place repair,-56.5,-20381.9,,,,,,,frozen RTL f03140e built again on a new machine; flow's repair log figure; earlier build -61.5
xc_port_rebuild_cts,xc_port,220.1x110.2,4_1 clock tree,-39.0,-27113.2,20.0,,,,,,repair log figures on placement parasitics; 5523 hold buffers to the 20 ps margin
xc_port_rebuild_grt,xc_port,220.1x110.2,5_1 global route,-50.7,-5321.9,20.0,0,,,,,stage report on global-route parasitics after 481 hold buffers; setup repair ended at -39.5; detailed route not finished when recorded
xc_top_n_place,xc_top,680.4x320.5,3_6 place repair,-14.0,-315.9,0.1,,,6888+145480,70.6,38518,flow of a2533b7; abstract of the partition's clock tree; func mode at ideal clocks (flow/report_place.tcl); tx_data outputs; estimates
xc_top_n_cts_1,xc_top,680.4x320.5,4_1 cts (failed),,,-20.9,,,,,,hold margin also on partition clock pins: RSZ-0060 after 10560 hold buffers
xc_top_n_cts_2,xc_top,680.4x320.5,4_1 cts,-264.8,-2291.2,10.0,,,,,,flow of 60b35f8; flow mode (scan controls free); 9401 hold buffers; estimates
xc_top_n_grt,xc_top,680.4x320.5,5_1 global route,-203.6,-9045.8,10.0,0,,,,,flow mode; partition chain exit into the spine; estimates; detailed route not started when recorded
xc_port_third_route,xc_port,220.1x110.2,5_2 detailed route,-76.3,-8063.8,6.4,0,0,,,,third build on the next machine; 8 router passes in 1 h 30 min at 31.2 GB; extracted parasitics in the ECO session
xc_port_third_final,xc_port,220.1x110.2,6 final after threshold-voltage ECO,-47.5,-2141.0,10.7,0,0,9812.5,,61097,814 flavour swaps (4 for slew); sign-off's figures at SS; hold met at every corner; IR VSS 1.005%; slew 2 pins at SS
xc_top_o_grt_1,xc_top,680.4x320.5,5_1 global route,-74.9,-9332.6,10.0,0,,,,,flow of c851598 (no setup through partition scan_out); abstract of the partition's clock tree; 235 slew misses; stopped; estimates
xc_top_o_grt_2,xc_top,680.4x320.5,5_1 global route,-70.4,-5360.1,10.0,0,,,,,SLEW_MARGIN 20 (f2fc796); no slew miss; 9386 hold buffers after the tree; estimates
xc_top_o_final,xc_top,680.4x320.5,6 final after threshold-voltage ECO,-46.5,-6078.0,-15.5,0,0,153488,71,,8 router passes in 1 h 02 min on 11 threads; sign-off's figures: output setup at SS, hold at FF; setup inside the top met; routed partition views
xc_port_lookahead_p,xc_port,220.1x110.2,3_6 place repair,-4.7,-54.9,-0.4,,,8977+2809,50.1,73860,commit 020ee42 (info_after one edge ahead of the issue permission); flow's placement report at SS; synthesis 69078 cells
xc_port_lookahead_q,xc_port,220.1x110.2,3_6 place repair,-38.4,-6257.7,-0.3,,,9006+2809,50.2,74440,trial: info_after with registered round flags and split counter adders; not taken
xc_top_p_place,xc_top,680.4x320.5,3_6 place repair,14.4,0.0,0.0,,,6893+145480,70.6,38477,flow of a3fbbbe; routed partition views (third build) from synthesis on; flow's placement report
xc_top_p_grt,xc_top,680.4x320.5,5_1 global route,-3.3,,4.5,0,,,,,repair log figures; 9826 hold buffers after the tree and 603 at global route; estimates
xc_top_p_route,xc_top,680.4x320.5,5_2 detailed route,-14.0,-815.7,-5.3,0,0,,,,7 router passes in 1 h 24 min on 8 threads at 17.9 GB; extracted parasitics in the ECO session before its 98 swaps (TNS -640.3 after)
xc_port_p_grt,xc_port,220.1x110.2,5_1 global route,-4.0,-9.2,20.0,0,,,,,commit 020ee42; stage report on global-route parasitics; 6170 hold buffers after the tree and 582 at global route
xc_port_p_route,xc_port,220.1x110.2,5_2 detailed route,-9.0,-308.2,8.4,0,0,,,,commit 020ee42; 8 router passes in 2 h 03 min on 12 threads at 30.2 GB; extracted parasitics in the ECO session
xc_port_p_final,xc_port,220.1x110.2,6 final after threshold-voltage ECO,met,0.0,met,0,0,,,61819,12 flavour swaps; sign-off --only: slack passes at SS TT FF; IR VSS 0.99%; slew 4 pins at SS 23 at FF
xc_top_p_final,xc_top,680.4x320.5,6 final after threshold-voltage ECO,-22.8,-1439.0,-10.4,0,0,,,,sign-off --only on run p: output setup at SS and hold at FF; IR 1.68%; crossings clocks macros pass; third partition build
xc_port_r_grt,xc_port,220.1x110.2,5_1 global route,-15.2,,,0,,,,,flow of 6c76ccb (clock plan with balance buffers and SRAM taps); tree stage -22.1 ps TNS -92 ps with 7941 hold buffers; detailed route ended when the machine was replaced
xc_top_r_grt,xc_top,680.4x320.5,5_1 global route (overflow),,,,23,,,,,clk on the north edge (34b95fd) on build p's views; placement +59.5 ps; partition pins 353 to 355 ps with derates; balance chain at the spine's north edge took u_port1's pin access (fix db2f98e not yet routed)
xc_port_s_grt,xc_port,220.1x110.2,5_1 global route,-14.5,-79.4,19.1,0,,10060.8,54.7,,release run of 8dfa95a; 10 threads; tree stage about 5060 hold buffers and 123 delay buffers; 461 hold buffers at global route
xc_port_s_final,xc_port,220.1x110.2,6 final after threshold-voltage ECO,-12.5,-68.4,6.4,0,0,10060.8,54.7,87709,detailed route 1 h 50 min on 10 threads at 32.2 GB; extracted -52.6 ps before 117 swaps; whole sign-off run: slack -9.9 ps at SS; IR 0.88%; 24 checks pass
xc_top_release_grt,xc_top,680.4x320.5,5_1 global route (failed),,,,23,,,,,release run of 8dfa95a on build s's tree-stage views; overflow at u_port1's fabric pins; the run stopped here
xc_top_s_grt,xc_top,680.4x320.5,5_1 global route,-60.4,-326.1,10.0,23,,,,,trial on the release placement: SLVT clock cells; register tree on the port net (265 ps of unbuffered wire); allow_congestion
xc_top_s3_grt,xc_top,680.4x320.5,5_1 global route (stopped),,,,193,,,,,trial: register tree on the buffer under the pin; drop over u_port1 routed on M5 through the partition
xc_top_s4_grt,xc_top,680.4x320.5,5_1 global route,,,,0,,,,,trial: clock nets from M5 set again at global route (pre_global_route.tcl); first try kept M4 from the release floorplan and overflowed 193; repair not read
xc_port_s_eco,xc_port,220.1x110.2,ECO route from the DEF and finish,-234.65,-12303.87,5.27,,0 router / 80 sign-off,,,,fault-deletion ECO on build s (make eco-fault-xc_port of 6705ec6); 82 cells added 43 removed 0 moved; 326 nets routed again in 2 tries; sign-off routing 80 corner and end-of-line violations against held nets
xc_port_s_eco_sized,xc_port,220.1x110.2,ECO route from the DEF and finish,-101.39,-1636.09,5.20,,0 router,,,,second ECO run on build s (commit 3b55891) with the new cells sized before the route: 86 cells added 43 removed 0 moved; 327 nets routed again in 2 tries
xc_port_r1_trial,xc_port,220.1x110.2,5_1 global route,-17.3,-23584.5,20.0,0,,12784 incl. 2809 macros,54.31,,release placement of 829ff3a with HB hold cells and a 40-load fanout limit (e863dda); release run on the same placement -11.1 ps and 54.42%; figures with the flow's 20 ps margins
xc_port_s_eco_3,xc_port,220.1x110.2,5 ECO splice (stopped),-25.66,-25784.4,,,,,,,commit f733bc2 on build s; OR patch with 63 cells added and 0 removed; setup figures on placement parasitics after sizing; threshold-voltage swaps left 143 nets without wires
xc_port_s_eco_4,xc_port,220.1x110.2,5 ECO edits (ended),,,,,,,,,commit ae0a255 on build s; ended in the edit step while other routes held 42 of 47 GB
xc_port_s_eco_5,xc_port,220.1x110.2,5 ECO route (ended),,,,,,,,,commit 48b355d on build s; 63 cells added 0 removed 202 nets rerouted; ended by the OOM killer in the first try's eighth pass at 11 router violations
xc_port_t,xc_port,220.1x110.2,6 final (release run of 829ff3a),-2.1,-2.1,7.2,0,0,12809 incl. 2809 macros,54.4,,sign-off at SS after the routed threshold-voltage ECO (23 swaps; the flow's report read +0.15 ps); every other check passes
xc_port_t2,xc_port,220.1x110.2,6 final (build t with a second routed ECO),-2.1,-2.1,7.2,0,0,,,,25 more swaps at a 5 ps margin (working tree of 9d4b261); sign-off passes every check but slack
xc_top_t,xc_top,680.4x320.5,6 final (release run of 829ff3a),-9.4,-30.1,3.9,0,0,,,,on the partition's tree-stage views, finished on its routed views; tx2_ready into u_port2; 2 trunk clock pins over 320 ps of slew
xc_port_v1,xc_port,220.1x110.2,5_1 global route (trial on build u's floorplan),-20.5,-148.7,3.8,0,,12625 incl. 2809 macros,54,,port margins in the flow's constraints (25 ps of setup before the tree, 30 ps of hold on inputs); tx_ready path +25.1 ps against +0.8 ps in build u
xc_top_u1,xc_top,680.4x320.5,5_1 global route (trial on run u's placement),-32.9,-217.8,10.0,0,,153150,71,,drop to the spine in three stages and entry lockups on the register tree; partition clk pins 314.5 to 317.3 ps against 360.9 to 366.2 ps in run u (global-route parasitics)
xc_port_t2_eco_1,xc_port,220.1x110.2,5 ECO route in session (stopped),-3.1,,,,,,,,commit 3c27b16 on build t2; 61 cells added 0 removed 200 nets rerouted 84493 held as ordinary nets; setup on placement parasitics after sizing; DRT-1231 at a 53-pin scan enable net at 20% of the first pass
xc_port_t2_eco_2,xc_port,220.1x110.2,5 ECO route in session (ended),-3.1,,,,905 router at 60% of pass 1,,,,same with that net rerouted too (201 nets); 26.3 GB at 60% of the first pass when the OOM killer ended it beside the release run's detailed route
xc_port_t2_eco_3,xc_port,220.1x110.2,5 ECO route in session (ended),-3.1,,,,876 router at 30% of pass 1,,,,held nets far from the rerouted nets' guides as special nets (66426 of 84493); 23.8 GB at 30% of the first pass; ended by hand at 4 GB free
xc_port_t2_eco_4,xc_port,220.1x110.2,5 ECO route in session (ended),-3.1,,,,,,,,commit 670a300; every held net ordinary with its clock rule off; DRT-1231 at the same scan enable pin; OOM killer at 14.8 GB beside the top's route
xc_top_u3,xc_top,680.4x320.5,5_1 global route (trial on run u's placement),-49.6,-455.0,10.0,0,,,,,u1 with each entry lockup moved to the leaf of the clk flop within 80 um nearest the register mean; 22 of 32 moved; u_port4/scan_in[4] the worst; reverted
xc_port_u,xc_port,220.1x110.2,6 final (release run of 864486b; final stage by hand with fd8e0f4),-8.1,-8.1,3.6,0,0,12686 incl. 2809 macros,53.9,80720,sign-off at SS after the routed threshold-voltage ECO (20 swaps); cfg_addr[7] into u_config/address[7]; 27 checks pass; insertion 321.3 ps
xc_top_u,xc_top,680.4x320.5,6 final (release run of 864486b; final stage by hand),-25.2,-112.0,,0,,,,44698,on the partition's tree-stage views finished on build u's routed views; tx2_ready into u_port2; the same 2 trunk clock pins over 320 ps; sign-off not ended when recorded
xc_port_t2_eco_5,xc_port,220.1x110.2,5 ECO route in session with rip-up mode 3 (stopped),,,,,,,,,single-step router passes (drt::step_dr) on the patched database of b91fa73 with every held net ordinary; 10.7 GB at 10% and 20.9 GB at 20% of pass 0; gcd ended clean with it
xc_port_t2_eco_6,xc_port,220.1x110.2,5 ECO route rounds (stopped in round 3),,,,,26 new check markers after round 2,,,,scratch route from the DEF with held nets special and a drt::check_drc after each round; the held nets of new markers routed again: 65 then 24 then 26 new markers; 75 unchanged nets rerouted by round 2
xc_port_t2_eco_7,xc_port,220.1x110.2,6 final (ECO database after round 1; route not clean),-27.39,-197.42,,,32 new check markers / 30 sign-off,,,,commits b91fa73 to 0bb8146: held nets of new markers kept ordinary and moved nets on guides widened by 1 um; 64 then 32 new markers; round 2 ended at 17.5 GB in a stubborn-tiles pass; 29 unchanged nets rerouted; setup from the flow's final report; sign-off equiv and frozen pass
xc_port_w,xc_port,220.1x110.2,6 final (release run of 1ebe81b),-15.7,-93.6,11.7,0,0,12535 incl. 2809 macros,53.6,80271,sign-off at SS after the routed threshold-voltage ECO (520 swaps; -65.1 ps before it); inside u_egress_adapt (operand[415] to operand[121]); 27 checks pass; port paths pass
xc_top_w,xc_top,680.4x320.5,6 final (release run of 1ebe81b),-46.5,-2072.0,,0,,,,,on build w's views; outputs through HB3xp67 port buffers (187 of 853) and a func-mode shift path into u_port3/scan_in[0] (-23.4 ps); trunk slew clears its pending row; sign-off not ended when recorded
xc_top_pb1,xc_top,680.4x320.5,5_1 global route (trial on run w's synthesis and build w's tree-stage views),13.6,,-10.5,0,,,,,BUFx4 port buffers; OpenSTA at SS on global-route parasitics; run w read -47.6 ps (tx3_data[38]); partition clock pins 144.3 to 150.4 ps; that session gave the trunk no wire, and the setup and hold figures here come from it (pins 303.9 to 306.1 ps from the database's routes; 242.9 to 279.8 ps with the trunk routed alone)
xc_top_v_ce1,xc_top,680.4x320.5,5_1 global route (trial on pb1's placement and the release's tree-stage views),-38.8,-214.0,9.9,0,,,,45181,trunk runs apart on the spine and at double spacing; the flow's own figures at global route (pb1 -80.4 ps and -601.5 ps; hold +10.0 ps); partition clock pins 235.1 to 242.4 ps with the trunk routed alone
xc_port_pb1,xc_port,220.1x110.2,5_1 global route (trial on build w's synthesis),-9.8,-20.0,-9.6,0,,,,,BUFx4 port buffers; the flow's repair figures against 20 ps margins (build w -20.5 ps and -148.7 ps); hold short of margin on a configuration input
xc_port_t2_eco_8,xc_port,220.1x110.2,5 ECO route rounds (stopped in round 3),,,,,"81, 43, 52 new check markers after rounds 0 to 2",,,,commit 0e0cc3d on build t2 with two threads: router passes 0 to 3 with held nets special and every corner-spacing and end-of-line marker so far as a routing blockage; routes at 7.7 GB at most and checks at 5.3 GB
xc_port_t2_eco_9,xc_port,220.1x110.2,5 ECO route (stopped in round 0),,,,,226 router at 40% of pass 0,,,,commit c69d340: held nets as routing blockages of their own shapes (3.9 million); 13.1 GB at 40% of the first pass with two threads
xc_port_t2_eco_10,xc_port,220.1x110.2,5 ECO route rounds (stopped in round 3),,,,,"81, 36, 17 new check markers after rounds 0 to 2",,,,commit 79bcebd on the edits of c69d340 with two threads: held signal nets of short and spacing markers routed again and corner-spacing and end-of-line markers as blockages; every session under 8 GB
xc_port_x,xc_port,220.1x110.2,6 final (release run of 34189a9),-10.1,-25.6,4.6,0,0,12660 incl. 2809 macros,54.2,81195,sign-off at SS after the routed threshold-voltage ECO (19 swaps; -11.8 ps and -116.1 ps of TNS before it); 8 endpoints from the input tx_ready into u_egress_adapt/info_after; every internal path passes; 27 checks pass
xc_port_v_pin,xc_port,220.1x110.2,3_6 place repair (trial on build x's floorplan),-260.9,-187615.5,,,,,,,every one of 721 port buffers moved to its pin after global placement; build x at the same stage -38.2 ps and -7079.3 ps (OpenSTA at SS on placement parasitics with the 25 ps pre-tree margin); tx_ready paths -132.4 ps against -32.7 ps; change not kept
xc_top_x,xc_top,680.4x320.5,6 final (release run of 34189a9),,,7.2,0,,,,44732,on build x's views; every slack item passes at SS TT and FF in both modes (the flow read -0.87 ps before its 11 swaps); clock slew 63.1 ps at TT on one of 10181 clock pins (60 ps); partition clock pins 267.8 to 270.6 ps; sign-off not ended when recorded
xc_port_f0_place,xc_port,220.1x110.2,3_6 place repair,-38.2,-6772.0,1.5,,,9053+2809,50.4,74683,flow of afdc17c on six threads (build x's figures); flow/report_place.tcl at SS; worst tx_ready path -7.7 ps after repair and -142.6 ps before it
xc_port_f0_grt,xc_port,220.1x110.2,5_1 global route,-10.1,-21.2,-9.6,0,,9941+2809,54.2,81195,flow's stage report (hold with the 30 ps input margin); sign-off's func view on global-route parasitics -8.7 ps and -16.4 ps with hold +19.9 ps at FF; worst tx_ready path -8.7 ps into info_after[22]; detailed route not run
xc_port_f1_place,xc_port,220.1x110.2,3_6 place repair,-5.0,-111.9,5.9,,,9000+2809,50.2,74213,trial f1 (6f3a75d): output FIFO handshake logic (64 cells) held under its pins through global placement; worst tx_ready path +49.2 ps after repair and -64.5 ps before it
xc_port_f1_grt,xc_port,220.1x110.2,5_1 global route,9.5,0.0,-6.8,0,,9879+2809,53.9,80593,flow's stage report (hold with the 30 ps input margin); sign-off's func view +9.5 ps and 0 ps with hold +19.6 ps at FF; worst tx_ready path +17.0 ps; detailed route not run
xc_port_f2_place,xc_port,220.1x110.2,3_6 place repair,-41.4,-9863.7,5.3,,,9006+2809,50.2,74321,trial f2: tx_valid tx_round tx_ready pins moved into lane 0 at x = 40.4 to 42.0 um with nothing held; worst tx_ready path +1.6 ps after repair and -73.1 ps before it; not kept
xc_top_c0_cts,xc_top,680.4x320.5,4 clock tree,-11.7,,9.8,,,,,,trial on f1's tree-stage views (six threads); flow view at SS on placement parasitics; widest clock leaf 152.9 um (reg_clk) and 6 over 50 um; clock-pin slew at TT up to 101.0 ps with 4 pins over 60 ps
xc_top_c1_cts,xc_top,680.4x320.5,4 clock tree,-11.5,,9.8,,,,,,c0 with CTS_CLUSTER_DIAMETER=40: 19 leaves over 50 um (a clk_regs leaf of 40 registers over 123.7 um); 51 clock pins over 60 ps at TT; not kept
xc_top_c2_cts,xc_top,680.4x320.5,4 clock tree,-0.5,,9.8,,,,,,c0 with CTS_CLUSTER_SIZE=40 and CTS_CLUSTER_DIAMETER=50: widest leaf 187.6 um and 22 over 50 um; 124 clock pins over 60 ps at TT (up to 243.8 ps); not kept
xc_top_c3_cts,xc_top,680.4x320.5,4 clock tree,-12.0,,9.8,,,,,,c0 with leaves over 60 um split after the tree (41ac6ea): 11 buffers; widest leaf 56.4 um; clock-pin slew at TT up to 44.0 ps with none over 60 ps; not routed
xc_port_y_place,xc_port,220.1x110.2,3_6 place repair,-33.2,-320.4,4.5,,,,,,build y: present RTL (5495522) with the handshake logic held under its pins; eight threads; flow/report_place.tcl at SS in sign-off's func view; 69705 synthesized cells
xc_port_y_grt,xc_port,220.1x110.2,5_1 global route,-37.22,-740.59,,0,,,,,build y; flow's stage report; worst inside u_egress_adapt from operand[198] (lane 0 drop flag) to operand[121] through seven single-load rebuffers; removing them on a copy read -27.0 to -16.9 ps on placement parasitics
xc_port_z_place,xc_port,220.1x110.2,3_7 buffer strings removed and repaired again,14.8,0.0,4.5,,,,,,build y's repaired placement with flow/collapse_buffers.tcl (8739652): 78 buffers whose only load is a buffer removed then repair_timing; flow/report_place.tcl at SS in sign-off's func view on placement parasitics; build y -33.2 and -320.4
xc_port_y_route,xc_port,220.1x110.2,5_2 detailed route (ended by the memory killer),,,,0,51 router after the stubborn-tiles passes,,,,build y on twelve threads: 36938 11541 10127 852 94 then 51 violations; ended at 32.1 GB in the 7th stubborn-tiles pass when a CI run started beside it; no routed database
xc_port_z_grt,xc_port,220.1x110.2,5_1 global route,0.85,0.0,,0,,,,,build z (8739652): build y's placement with the buffer strings removed and repaired again; clock tree and global route on four threads; flow's stage report (worst setup +0.85 ps; hold -11.1 ps at cfg_wdata[5] with the flow's 30 ps input margin); build y -37.22 and -740.59
xc_port_aa_grt,xc_port,220.1x110.2,5_1 global route,0.85,0.0,,0,,,,,build aa (release run of 8de8f6c); flow's stage report; placement -33.2 ps before and +14.8 ps after the buffer-string removal (sign-off's func view at SS)
xc_port_aa_route,xc_port,220.1x110.2,5_2 detailed route,-26.0,-606.24,,,0 router after 32 passes,,,,build aa; ten threads 2 h 21 min 30.9 GB; one VDD-to-clock-root M4 spacing stood from pass 9 to 31; slack from the routed ECO's session on extraction before its swaps
xc_port_aa_final,xc_port,220.1x110.2,6 final (sign-off),-6.078,-6.078,,,drc routing lvs pass,12787,54.3,81605,build aa; whole signoff run: 27 checks pass; slack open on operand[198] to operand[96]; record open; 141 threshold-voltage swaps
xc_port_aa1_final,xc_port,220.1x110.2,6 final (flow's report),0.03,0.0,,,,,,,build aa1: build aa's 5_3_fillcell through the routed ECO of 5547350 (143 swaps: capture register operand[96] SLVT and clkbuf_leaf_82_clk_regs LVT besides build aa's 141)
xc_top_aa_grt,xc_top,,5_1 global route,-6.62,-29.78,,0,,,,,run aa (release run of 8de8f6c) on build aa's tree-stage views; flow's stage report
xc_top_aa_final,xc_top,,6 final (sign-off slack),-5.888,-15.42,7.0,,0 router,,,44596,run aa; output setup at SS on 4 of 853 outputs through LVT BUFx4 output buffers; hold +7.0 ps at FF; flow's final report -12.49 ps; sign-off run ended by the memory killer after 17 checks
xc_port_ab_grt,xc_port,220.1x110.2,5_1 global route,5.12,0.0,-5.94,0,,,,,build ab (release run of ed5f33a); flow's stage report; 70249 synthesized cells with the ring of a later round
xc_port_ab_route,xc_port,220.1x110.2,5_2 detailed route,-28.63,-337.01,,,0 router after 9 passes,,,,build ab; ten threads 1 h 23 min 31.6 GB; slack from the routed ECO's session on extraction before its swaps
xc_port_ab_final,xc_port,220.1x110.2,6 final (sign-off),0.096,0.0,4.81,,drc routing lvs pass,12730,54.5,81822,build ab; signoff run --record: SIGNOFF PASS; 31 threshold-voltage swaps in the routed ECO
xc_top_ab_grt,xc_top,,5_1 global route,-6.18,-18.23,10.01,0,,,,,run ab (release run of ed5f33a) on build ab's tree-stage views with the boundary setup uncertainty of 40f6509; flow's stage report; worst at u_port2/tx_ready
xc_top_ab_final,xc_top,680.4x320.5,6 final (sign-off),11.702,0.0,4.23,,drc routing lvs pass,7365,71.0,44808,run ab on build ab's views; signoff run --record: SIGNOFF PASS; 15 slew drivers made SLVT in the routed ECO; flow's final report +13.94 ps
xc_port_eco_ab_grt,xc_port,220.1x110.2,5_1 global route,19.59,0.0,-14.30,0,,,,,fault ECO on build ab routed again as a whole (flow/eco_fault_reroute.tcl); -83.46 ps before the repair of the new cone (its reports: 25 cells resized with start cells held, then 207 by threshold voltage alone); 68 cells added
xc_port_eco_ab_route,xc_port,220.1x110.2,5_2 detailed route,-17.28,-354.96,-3.98,,0 router after 10 passes,,,,fault ECO on build ab; ten threads 1 h 33 min 31.1 GB; slack from the routed ECO's session on extraction before its 28 swaps
xc_port_eco_ab_final,xc_port,220.1x110.2,6 final (sign-off),0.454,0.0,3.41,,drc routing lvs pass,12738,54.5,81890,fault ECO on build ab; signoff run signoff/xc_port_eco.toml --record: SIGNOFF PASS; frozen pass; 68 cells added 0 moved 226 resized
