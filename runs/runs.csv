run,level,stage,recorded_in,outline_um,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,result
1,ldq_bank,place,240fd44,159.08x67.50,67,+46.3,0,-3.0,not run,not run,6622,47762,outline too small for 56%; resized from this placement
1,ldq_pred,place,240fd44,86.72x174.96,75,+44.5,0,-2.8,not run,not run,8043,58311,outline too small for 62%; resized from this placement
2,ldq_bank,place,240fd44,172.26x74.52,57,+22.6,0,-2.9,not run,not run,6770,50250,early PARTIAL
2,ldq_pred,place,240fd44,96.23x189.00,64,+24.7,0,-3.0,not run,not run,8435,64450,early PARTIAL
1,ldq_top,global_route,6b59196,477.90x191.16,,-581.9,-75572,-4.3,15% of die over 115%,not run,3932,30122,load buses through the center channel; early FAIL (no typical view)
2,ldq_top,global_route,6b59196,477.90x191.16,,-581.5,-127799,-3.6,20% of die over 115%,not run,4276,37586,port registers fenced in the west column; center channel still over its tracks
3,ldq_pred,place,2f59ffa,96.23x189.00,64,+27.5,0,-2.1,not run,not run,8348,63928,dispatch pins on the west edge; early PARTIAL
3,ldq_top,global_route,2f59ffa,477.90x191.16,,-943.5,-344985,-4.2,67% of die over 115%,not run,4123,29552,fences over whole strips and channels left the rest 2157 um2
4,ldq_top,global_route,2f59ffa,477.90x191.16,,-583.2,-11950,-4.0,18% of die over 115%,not run,5700,42303,functional WNS -230.0; narrow fences beside the banks; early PARTIAL
5,ldq_top,place,edcffbd,477.90x191.16,,-10.3,-10,-4.3,not run,not run,5030,40161,trial on the run 4 floorplan with the new constraints alone
6,ldq_top,place,edcffbd,477.90x191.16,,+58.7,0,-4.2,not run,not run,3923,26085,trial: run 5 with BUFx2 kept out and a 100 um wire limit in the repair
7,ldq_top,place,edcffbd,477.90x191.16,,-152.5,-5760,-4.2,not run,not run,5835,43925,trial: run 5 with the 100 um wire limit alone
8,ldq_top,place,edcffbd,477.90x191.16,,+58.7,0,-4.2,not run,not run,3971,26041,trial: run 5 with BUFx2 kept out alone
9,ldq_top,global_route,db48fd3,477.90x191.16,,+58.7,0,-4.2,9% of die over 115%,not run,3971,26041,BUFx2 kept out of the repair; global-route WNS -72.3
10,ldq_top,global_route,a474c55,477.90x191.16,,+44.6,0,-4.3,5% of die over 115%,not run,4275,32119,APB fence split by clock; shift WNS +299.1; global-route WNS -72.4; early PARTIAL
11,ldq_top,global_route,21d2a22,477.90x191.16,,+9.1,0,-0.0,17% of die over 115%,not run,5620,42133,run 10 floorplan with the placement's port buffers; global-route WNS -98.6
12,ldq_top,global_route,d2735b8 less the layer range,477.90x191.16,,+0.4,0,+21.0,8% of die over 115%,not run,4541,31619,dispatch buffers at the turn into the channel; 633 dispatch port wires over the slew limit; global-route WNS -79.5
13,ldq_top,global_route,d2735b8,477.90x191.16,,+28.8,0,+20.9,5% of die over 115%,not run,4581,31810,dispatch port wires on M6 and M7; global-route WNS -137.8
14,ldq_top,global_route,3a32605 less the west pins,477.90x191.16,,+48.0,0,+1.2,5% of die over 115%,not run,4121,30903,APB pclk logic fenced; south strip clear; global-route WNS -142.6
15,ldq_top,global_route,3a32605,477.90x191.16,,+51.9,0,+21.0,4% of die over 115%,not run,4226,30292,store ports in the middle third of the west edge; shift WNS +581.4; global-route WNS -97.6 (shift +446.1)
3,ldq_bank,route,854a998,172.26x74.52,60,+44.4,0,+10.9,none,0,7258,55578,first clock tree and route; whole sign-off FAIL on netlist names; two port buffers; IR 1.60%; mutants 12 of 30
4,ldq_bank,route,ce02f40,172.26x74.52,60,+44.2,0,+11.3,none,0,7234,54435,port nets kept from the repairs; M6 straps 5.4 um apart; pointer-age fix in the RTL; whole sign-off PASS
4,ldq_pred,global_route,854a998,96.23x189.00,,-384.5,-26463,-60.9,25% of die over 115%,not run,9109,74148,memory clocks 150 ps late on leaf nets; 2050 hold buffers at global route
5,ldq_pred,route,854a998,96.23x189.00,,-153.0,-2092,+8.1,12 gcell edges over,2 shorts,9034,69965,memories on their own clock buffers; 10% route reserve; extraction refused the shorts
6,ldq_pred,route,61e757c,96.23x189.00,,-45.9,-4103,+9.2,12 gcell edges over,0,9073,68920,6 um pin channels and 2.16 um halo; first whole sign-off FAIL on the older testbench; second OPEN on setup -46.7 and 193 slew pins
16,ldq_top,cts,1e053be,477.90x191.16,,-161.9,-6294,+8.6,9% of die over 115% at global route (828% peak),not run,4909,38750,first clock tree against the routed partitions' views; global route stops at the west crossing; S1 to S2 load paths carry 30 BUFx3 in a row
5,ldq_bank,route,c0c241f,174.96x79.92,55,+45.9,0,+10.9,none,0,7236,55213,outline 3200 x 288 for 56%; the top's west column grows with the bank height
7,ldq_pred,route,c0c241f,93.74x199.80,59,+0.4,0,+9.0,none,0,8892,70185,SSIT rows 5.4 um from the die edges; no detours into the pin channels; sign-off slack +7.5 ps and electrical pass
8,ldq_pred,route,c0c241f with a 24 ps tree bound,93.74x199.80,61,+1.2,0,+9.2,none,0,9155,69346,trial for the clock rule at SS: 51.1 ps from the mean against 31.9 in run 7; not taken
17,ldq_top,cts,c0c241f,504.90x201.96,,-159.1,-11252,+4.7,not run,not run,5024,39455,partitions of bank run 5 and predictor run 7; west column 35.3 um; twelve-level tree from the clock pin under the predictor
18,ldq_top,global_route,285e532 with the clock pin and wire estimate,504.90x201.96,,-41.7,-261,+8.2,9% of die over 115% (1248% peak),not run,4753,35504,clock pin under the bank channel and M5 wire estimate; port buffers and repeaters shut out of the fenced west column
19,ldq_top,global_route,f56b93d,504.90x201.96,,-508.4,-8717,+6.0,2% of die over 115% (309% peak),not run,4436,35337,no crosstalk buffers; first route closes; the repair's buffers crowd the predictor channel's south end; detailed trial 13447 violations
20,ldq_top,global_route,1723cb5,504.90x201.96,,-38.2,-166,+7.8,none,not run,4028,25804,APB pclk fence above the south strip; the route closes after the repair; retire and squash to u_pred -38.2
21,ldq_top,route,1723cb5,504.90x201.96,,+1.9,0,+9.7,none,0,4079,26591,first routed top: 0 router violations; 209 pins over the 90 ps transition in the flow's report (85 on the dispatch port wires over u_pred)
22,ldq_top,route,607b67c,504.90x201.96,,+22.1,0,+8.2,none,0,4336,32097,partition supplies on the core straps; nets renamed apart from instances; 168 pins over the transition limit in the flow's report
23,ldq_top,route,607b67c,504.90x201.96,,+3.4,0,+8.2,none,0,4237,31562,clock tree aims at 48 ps of slew; clock-pin slew at typical 50.9 ps (68.2 in run 22); hold buffers 6.28%
6,ldq_bank,route,31d4841,177.12x77.76,57,+51.9,0,+11.2,none,0,7251,54838,"outline 3240 x 280 for the top's area goal (13,773 um2); sign-off PASS at +60.9 ps setup and +10.7 ps hold"
9,ldq_pred,route,31d4841,97.20x187.38,,+17.5,0,+8.7,none,0,8710,68547,"outline 1760 x 686 under the top's dispatch strip and dispatch pins on the north edge; rows end before the macro rows' edge gaps; clock rule at SS 46.0 ps from the mean (memories at 230.8 to 309.9 ps, registers up to +31.9)"
10,ldq_pred,groute,31d4841,97.20x187.38,,+13.2,0,+8.1,,,8695,68176,memories hung by arrival and the tree without BUFx4; stopped at global route: the search took the first memory's own buffer net as a source for the next
11,ldq_pred,route,31d4841,97.20x187.38,,,,,,1 short,,,"search fixed; detailed route left one short on M5 at the south-west corner of the north macro row (more nets than tracks), so extraction refused the layout"
24,ldq_top,route,31d4841,494.10x197.64,,-248.9,-28286,+8.5,,,3015,21949,dispatch ports over their predictor pins with the registers left free: at the top's placement density of 0.15 they spread over the channel and the north strip; APB pclk fence 95% full; stopped in detailed route
25,ldq_top,route,31d4841,494.10x197.64,,-131.1,-1864,+7.2,congested at the predictor channel's middle,4689,4499,36147,dispatch fence and APB fences shared by area: +16.0 ps after the tree; the APB counters' logic spread 40 um up the channel and the M6 straps at 5.4 um everywhere took the channels' tracks; detailed route did not close
12,ldq_pred,route,37a30d5,97.20x187.38,,+11.4,0,+8.5,none,0,8830,69931,"keep-out along the north row's west face: routed clean; registers within 29.7 ps of each other at SS but the south row's memories hung 64 ps early, since no tree net lay within 40 um of their pins in the edge gap"
13,ldq_pred,route,37a30d5,97.20x187.38,,+9.7,0,+9.0,none,0,8745,69214,"each memory's clock buffer tried on the six best tree nets within 90 um, measured on its placed buffer: clock rule at SS 19.5 ps from the mean (skew 35.8 ps)"
26,ldq_top,route,37a30d5,494.10x197.64,,+0.4,0,+9.0,214 gcells over by 1 to 3 in the dispatch strip,0,4093,30882,APB fences with their logic and M6 at 5.4 um over the predictor only (on predictor run 12): routed with no violation; 4 slew misses left in the flow's report
27,ldq_top,route,37a30d5,494.10x197.64,,-66.8,-292,+1.1,2491 gcells over in the dispatch strip,15955,4425,30764,run 26 on predictor run 13: the dispatch registers spread over the whole strip while the pins take its west 44 um; detailed route did not close
28,ldq_top,groute,37a30d5,494.10x197.64,,-92.6,-1507,-54.8,,,4088,24572,"dispatch fence over the pins' x range only: the load-result P1 band came 57 ps after the reference register on BUFx8 and BUFx4 stages and hold repair ran out of room at 1,493 endpoints; stopped"
29,ldq_top,groute,37a30d5,494.10x197.64,,-188.1,-2348,-11.6,1267 gcells over in the dispatch fence,,4136,25364,tree of BUFx8 and BUFx12f only: +8.2 ps hold after the tree; the 8.1 um strip over the pins' 44 um had too few tracks for the 633 registers; stopped
14,ldq_pred,groute,37a30d5,97.20x181.98,,-148.9,-13146,-0.8,116 gcells over beside the dispatch logic,,8876,70366,666 rows under a 13.5 um dispatch strip at 1760 sites: the LFST bypass paths lost 171 ps from the tree to the global route; stopped
15,ldq_pred,route,d0fd042,100.55x181.98,,+0.7,0,+9.1,20 gcells over by 1,0,9121,67890,"1822 x 666 sites (18,298 um2): the LFST bypass paths lose 60 ps to the global route and the routed repair wins them back; clock rule at SS 18.5 ps from the mean"
30,ldq_top,route,d0fd042,494.10x197.64,,+1.7,0,+10.2,53 gcells over by 1 to 2,0,4308,30475,13.5 um dispatch strip over predictor run 15: routed with no violation; hold buffers 7.52% (limit 7%) with up to three HB1 to HB3 on each dispatch and load-result input; flat timing passes
31,ldq_top,route,d0fd042,494.10x197.64,,+3.2,0,+8.2,,0,4309,29536,"hold repair with HB3 and HB4 only: hold buffers 6.36% (3,113); clock rule 19.5 ps at SS"
7,ldq_bank,route,b277023,178.20x77.76,56,+33.3,0,+9.6,none,0,7271,55410,"3260 sites for the 56% limit (56.1% at 3240 in run 6): 55.9% used; not taken, since the top's west column fell to 11.2 um (top run 33)"
32,ldq_top,route,b277023,494.10x197.64,,,,,,,,,"bank run 7 under the top: stopped for the M6 strap spacing, whose last strap stood 10.4 um below the north edge under the dispatch registers"
33,ldq_top,groute,b277023,494.10x197.64,,-116.9,-3487,+6.7,2920 gcells over in the west column,,4618,33319,M6 straps spread evenly over the core height; with bank run 7 the west column was 11.2 um and the port wires overflowed it; stopped
8,ldq_bank,route,c320db0,177.12x77.76,56,+45.7,0,+11.1,none,0,7232,54673,3240 x 280 with HB3 and HB4 for hold: 56.0% used; hold buffers 2.92% (3.23% with buffers); sign-off PASS at +57.4 ps setup and +10.6 ps hold
34,ldq_top,route,c320db0,494.10x197.64,,+0.1,0,+9.0,48 gcells over by 1 to 2,0,4372,30477,"on bank run 8 and predictor run 15 with the M6 straps spread evenly: no router violation; hold buffers 8.92% (4,369) against 7%: the dispatch registers came 17 ps after the mean at FF and the early and late derates of their clock paths apart from the reference register's added 40 ps"
35,ldq_top,groute,e6f8a9f,494.10x197.64,,-317.5,-4074,-16.6,1476 gcells over at the predictor channel's mouth,,4431,31133,dispatch fence 12 um beside the pins and the routed repair 5 ps over setup: the fence's west end filled the channel's mouth; stopped
36,ldq_top,route,e6f8a9f,494.10x197.64,,+0.5,0,+8.3,91 gcells over by 1 to 2,0,4393,29422,"fence back to 5 um and the tree at 40 ps of slew: clock-pin slew 46 ps at typical; sign-off -13.3 ps setup at 32 dispatch and snoop inputs with five hold cells each, as the flow had chosen the port budgets' reference register on estimated wires; hold buffers 8.69%; IR 2.82% at u_pred in sign-off's partition model"
37,ldq_top,route,e6f8a9f,494.10x197.64,,+5.7,0,+8.3,91 gcells over by 1 to 2,0,4391,29411,port budgets' reference register chosen again on the routed wires before the routed repair: the dispatch inputs that sign-off read at -13.3 ps are met; hold buffers 8.69%; the dispatch registers 36.4 ps after the mean at SS (clock rule missed); flat timing +5.8 ps setup and +8.3 ps hold
38,ldq_top,route,f673335,494.10x197.64,,+7.7,0,+9.1,,0,4269,33337,hold repair mends only ends that miss (no padding of ends that meet the margin); leaf clock buffers join their registers' fences; clock buffers padded 8 sites: the padding moved cells up to 304 um in legalization after the tree (-193 ps there) and the repair at global route added 4000 cells; hold buffers 6.45%; clock 32.4 ps from the mean at SS (dispatch leaves at the fence's ends)
39,ldq_top,route,f673335,494.10x197.64,,+6.1,0,+9.3,,0,4305,33514,padding only outside fences and 4 sites: the same 304 um moves after the tree; not taken further
40,ldq_top,route,f673335,494.10x197.64,,+7.9,0,+8.3,,0,4351,29780,no padding at the tree stage (legalization moves nothing again): hold buffers 6.85%; clock 31.4 ps from the mean at SS: the tree left the dispatch leaf buffers at the fence's two ends 20 um from their registers
41,ldq_top,route,f673335,494.10x197.64,,+8.9,0,+8.2,,0,4306,29060,leaf buffers moved to their registers' middle: dispatch registers within 15 ps of the mean; clock 31.7 ps from the mean at SS set by u_picker.fl_valid behind a clock buffer that the setup repair added at global route; hold buffers 7.19%
42,ldq_top,route,f673335,494.10x197.64,,+9.9,0,+8.1,,0,4299,29054,clock buffers of the setup repair taken out; spare hold cells made smaller at global route: clock 22.8 ps from the mean at SS (passes); hold buffers 7.05% (the repair inside setup repair and the tree stage's leave ends 20 to 30 ps over the margin at FF)
43,ldq_top,route,db13359,494.10x197.64,,+11.9,0,+8.3,,0,4277,28923,spare hold cells taken out or made smaller on the final global routes: hold buffers 6.59%; clock 25.3 ps from the mean at SS; IR in the channel 0.76% in sign-off (0.82% spread estimate); sign-off setup +28.9 ps and hold +7.9 ps; OPEN on the partition's lumped current at u_pred
43,ldq_top,eco,b4e341b,494.10x197.64,,+11.6,0,+3.3,,0,4304,29212,revision on top run 43: 1.02% touched (289 added 5 resized); 5 pins on 3 nets over 70 ps on the open extraction (the lane-3 dispatch port wires; the one-by-one mending skipped nets without a driving cell)
43,ldq_top,eco,1d48c8d,494.10x197.64,,+11.6,0,+3.3,,0,4304,29212,port wires mended by a priority reroute: 0 pins over 70 ps on the open extraction; 1.02% touched; hold buffers 6.59%; partial sign-off setup +28.1 ps hold +2.9 ps; electrical open on three clock-tree buffer inputs (78.0 ps at SS) held to the data-net limit
9,ldq_bank,route,1b82de5 with a 40 um tree distance and the top's M7 at 10.8 um,177.12x77.76,56,+53.2,0,+8.3,none,0,7285,54312,clock networks at most 56.5 ps at SS (68.9 in run 8); sign-off FAIL on ir: 2.02% on VSS at u_pchash with the nearest VSS crossing 5 um away (1.44% on VDD); utilization 56.4% against 56%
44,ldq_top,route,1b82de5 with M7 pairs at 10.8 um and bank run 9,494.10x197.64,,+25.9,0,+8.2,,0,4256,28387,supply pins at the crossings and the tree cells 40 um apart: clock networks at most 56.9 ps at SS (75.9 in run 43); clock 19.4 ps from the mean; hold buffers 5.67%; not signed off (bank run 9 failed its drop)
10,ldq_bank,route,1b82de5 with a 40 um tree distance and u_pchash straps from its pin edge,177.12x77.76,57,+48.8,0,+10.4,none,not read,7391,56436,u_pchash's M5 straps stood over its signal pins: 1500 more repair cells at global route; utilization 57.2%
11,ldq_bank,route,ae03845,177.12x77.76,56,+49.9,0,+11.2,none,0,7221,54345,tree cells 55 um apart and u_pchash straps clear of its pins: clock networks at most 55.2 ps at SS; clock 16.5 ps from the mean; utilization 55.9%; hold buffers 2.80%
12,ldq_bank,route,1b82de5 with a 70 um tree distance,177.12x77.76,56,+45.5,0,+11.0,none,0,7253,55033,clock networks at most 56.5 ps at SS; utilization 56.2% against 56%; not taken
16,ldq_pred,route,ae03845,100.55x181.98,,+0.7,0,+9.1,20 gcells over by 1,0,9121,67890,run 15's layout with supply pins at the top's M6 crossings (664 a net); clock networks at most 59.5 ps at SS; sign-off PASS (drop 0.38%)
45,ldq_top,route,ae03845,494.10x197.64,,+23.5,0,+8.2,,0,4338,29038,M7 straps 0.288 um alternating at 2.7 um over bank run 11 and predictor run 16: clock networks at most 47.7 ps at SS; clock 19.1 ps from the mean; hold buffers 6.98%; sign-off drop 0.71% (VDD) and 0.56% (VSS) in a partial run
46,ldq_top,route,64360dc,494.10x197.64,,+27.5,0,+8.1,,0,4174,27206,tree cells 70 um apart: insertion delay 422 ps at SS (571 in run 45); clock networks at most 51.8 ps; clock 17.7 ps from the mean; hold buffers 4.26%
46,ldq_top,eco,3d9d717,494.10x197.64,,+32.0,0,+3.3,,0,4197,27463,"revision on top run 46 mending only the hold ends that miss: 0.95% touched (257 added 1 resized); 0 of 270 clock-tree cells changed; 0 pins over their slew limit on the open extraction (4.94% touched with padding, on ae03845 with 70 um)"
13,ldq_bank,route,80f141e,177.12x77.76,56,+50.1,0,+11.2,none,0,7230,54591,new base with spare cells: 2 control and 8 grid clusters (100 cells); utilization 56.0% (55.98%); hold buffers 3.00%
17,ldq_pred,route,80f141e,100.55x181.98,60,+2.0,0,+8.3,188 gcell edges over the adjusted capacity by 192 tracks (all with free tracks),0,8884,70473,new base with spare cells: 3 control and 6 grid clusters (96 cells); utilization 60.4%; hold buffers 1.42%
47,ldq_top,route,80f141e with bank run 13 and predictor run 17,494.10x197.64,,+32.4,0,+8.3,152 gcell edges over the adjusted capacity by 158 tracks (all with free tracks),0,4235,28982,new base with spare cells: 2 control and 21 grid clusters (217 cells); hold buffers 5.28%
18,ldq_pred,route,af4f35c,100.55x181.98,60,+0.6,0,+8.1,221 gcell edges over the adjusted capacity by 224 tracks (all with free tracks),0,8839,69499,memory clock buffers on upper-level tree nets within 45 ps on the estimate: clock networks at most 58.9 ps at SS (71.9 in run 17); utilization 60.1%
1,ldq_pred,metal,2341cba on predictor run 17,100.55x181.98,60,+1.3,0,+8.3,,0,8884,70473,read window of 32 cycles by metal only: 15 nets changed onto 8 spares of spare_training0; 70547 other nets held; no router violation; masks M1-M5 and V1-V4
2,ldq_pred,metal,00785fc on predictor run 18,100.55x181.98,60,+3.4,0,+8.1,,0,8839,69499,the same fix on run 18: 15 nets; 70573 other nets held; no router violation; frozen figures 0 cells added removed resized or moved and 15 nets rerouted
48,ldq_top,route,00785fc with bank run 13 and predictor run 18,494.10x197.64,,+7.6,0,+8.2,169 gcell edges over the adjusted capacity by 173 tracks (all with free tracks),0,4300,29261,the predictor's eighth tree level (283 ps at SS against 245 ps in release 1.1) deepened the top's tree: 2800 hold buffers at the tree stage against 1780 in run 46; hold buffers 7.22% against under 7%
19,ldq_pred,route,fedb958,100.55x181.98,60,+36.2,0,+6.9,93 gcell edges over the adjusted capacity by 94 tracks (all with free tracks),0,8754,69218,clusters of up to 16 sinks: seven levels and 252 ps at SS; u_ssit7's clock buffer found no net within its slew bound: 71.4 ps at SS on its input; utilization 59.5%
49,ldq_top,route,fedb958 with bank run 13 and predictor run 19,494.10x197.64,,+7.5,0,+8.6,178 gcell edges over the adjusted capacity by 179 tracks (all with free tracks),0,4240,28961,hold buffers 5.11% on the predictor's seven-level tree; not signed off (predictor run 19 failed its clock rule)
20,ldq_pred,route,2205350 then 8559e91,100.55x181.98,60,,,,,1,8850,,memory clocks on BUFx8: every memory on an upper-level net within 45 ps; the route left one short on M2 (net33172 and net68101) and again after those nets were routed anew (net5257 and net44457): extraction refused the layout; not taken
13,ldq_bank,eco,00785fc on bank run 13,177.12x77.76,,+48.2,0,+10.2,,0,7281,55291,revision on the new base: 1.28% touched (700 added); 0 of 762 clock-tree cells changed; hold buffers 3.67%
19,ldq_pred,eco,fedb958 on predictor run 19,100.55x181.98,,+4.0,0,+8.0,,0,8776,69496,revision on predictor run 19: 0.40% touched (278 added); 0 of 886 clock-tree cells changed; the open extraction finds 2 pins on 1 net over 70 ps
3,ldq_pred,metal,8559e91 with the XNOR form on predictor run 19,100.55x181.98,60,,,,,0,8754,69218,the fix on run 19: 15 nets changed onto 8 spares; no router violation; splice and base comparison pass
21,ldq_pred,route,526a802 with the buffer moved at the tree stage,100.55x181.98,60,+10.7,0,+8.1,,0,8821,69484,u_ssit7's clock buffer moved halfway to its leaf driver ahead of the tree stage's repairs: clock network 60.3 ps at SS; the repairs took another course (routed setup +10.7 ps against +36.2) and the revision on it left 83 nets over 70 ps; not taken
22,ldq_pred,route,526a802 with the buffer moved after the tree stage's repairs,100.55x181.98,60,+22.2,0,+2.7,,0,8752,68938,the same move after the tree stage's repairs: clock network 59.3 ps at SS; routed setup +22.2 ps and the dispatch pins' setup times up to 55 ps longer; the top on its views (run 51) failed sign-off's slew check; not taken
23,ldq_pred,route,526a802 with the buffer moved once routed,100.55x181.98,60,,,,,,,,run 19's routed design with u_ssit7's clock buffer moved halfway and its two nets routed again: the memory's clock pin (25 fF) read 63.4 ps at SS; not taken
24,ldq_pred,route,526a802 with the buffer moved once routed,100.55x181.98,60,,,,,,,,as run 23 at 60% of the way with the buffer's own net at double width and spacing: the memory's clock pin read 70.8 ps at SS; not taken
25,ldq_pred,route,0e0073f,100.55x181.98,60,+36.2,0,+6.9,93 gcell edges over the adjusted capacity by 94 tracks (all with free tracks),0,8754,69219,run 19's routed design with a repeater halfway on u_ssit7's clock buffer's input run (finish stage): clock network 58.9 ps at SS; u_ssit7 1 ps from the registers' mean arrival; utilization 59.5%
50,ldq_top,route,526a802 with bank run 13 and predictor run 21,494.10x197.64,,+17.6,0,+8.3,,0,4301,29173,on predictor run 21's views; not taken
51,ldq_top,route,526a802 with bank run 13 and predictor run 22,494.10x197.64,,+5.3,0,+8.7,,0,4317,28687,on predictor run 22's views: hold buffers 6.68%; sign-off's slew check 55 pins over 90 ps at SS (the predictor's dispatch outputs into long wires); not taken
52,ldq_top,route,0e0073f with bank run 13 and predictor run 25,494.10x197.64,,+25.0,0,+8.1,,0,4263,28480,hold buffers 5.35%; partial sign-off (electrical and slack) passes
25,ldq_pred,eco,5708050 on predictor run 25,100.55x181.98,,+2.1,0,+8.0,,0,8776,69493,revision on predictor run 25: 0.40% touched (274 added 2 resized: two full adders in SLVT); 0 of 887 clock-tree cells changed; 0 pins over 70 ps on the open extraction
52,ldq_top,eco,5708050 on top run 52,494.10x197.64,,+25.0,0,+3.9,,0,4296,28841,"revision on top run 52: 1.28% touched (361 added 4 resized); 0 of 269 clock-tree cells changed; 13 nets mended, 0 pins over 70 ps on the open extraction"
4,ldq_pred,metal,5708050 on predictor run 25,100.55x181.98,60,,,,,0,8754,69219,the fix on run 25 (run 19 with the clock repeater): 15 nets changed onto the same 8 spares; 70293 other nets held; no router violation; splice and base comparison pass; sign-off frozen check 0 cells changed and nets_rerouted 15 (ldq_pred_metal PASS in the clean checkout)
53,ldq_top,route,f0c5702 with bank run 13 and predictor run 25,494.10x197.64,,+38.3,0,+8.4,,0,4298,28380,core-reset fix (f8a79a4): routing left u_pred/dsp_pc[234] at -11.3 ps behind an inverter placed 37 um off its path; the finish stage took off six buffers and moved the inverter (+87.3 ps at that pin); hold buffers 5.98%; partial sign-off (slack and electrical) +35.7 / +8.5 ps
53,ldq_top,eco,f0c5702 on top run 53,494.10x197.64,,+11.0,0,+3.4,,0,4327,28702,"first revision on top run 53: 15 nets mended; 2 pins over 70 ps on the open extraction (dsp_wait_rob[24] 83.55 ps, not seen by the slew lists; input69772/A 70.70 ps behind scan_in[12]); not taken"
53,ldq_top,eco,67ecd97 on top run 53,494.10x197.64,,+11.0,0,+3.4,,0,4327,28702,"revision on top run 53: 1.13% touched (322 added); 0 of 292 clock-tree cells changed; 18 nets mended, scan_in[12] and dsp_wait_rob[24] at double width and spacing; 0 pins over 70 ps on the open extraction; partial sign-off (slack and electrical) +13.2 / +3.7 ps"
