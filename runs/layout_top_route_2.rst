Global route of the top, second round
=====================================

The top was placed and routed globally over the placed partitions again, to take the overflow out of three places: the predictor's dispatch corner, the east edges of u_bank1 and u_bank3, and the south strip beside the APB block.
Slack is at the slow corner with ideal clocks, in the functional mode unless stated.
Run 11 is the run 10 floorplan with the current flow, in which the placement puts a buffer on every port.
That alone took the die over capacity from 5% to 17%, so run 11 is the reference for runs 12 to 15.
The partitions are the same placed abstracts as in run 10, and no partition pin was moved.

Dispatch corner
---------------

The 633 dispatch ports lie on the north edge over the predictor, and their registers stand in the predictor channel beside the predictor's dispatch pins (113 to 174 um).
No cell can stand over the predictor, so the repair put every port's buffer at the north end of the channel, the nearest free row to the port.
From there all dispatch wires ran down the 11.88 um channel:

.. code-block:: text

   dsp_pc[202]   rebuffer164375 (BUFx3)  at (378.4, 188.7) um
   dsp_pc[0]     rebuffer157393 (BUFx5)  at (377.6, 187.9) um
   comment: capacity:36 usage:53 congestion:17   bbox = (380.19, 190.38) - (380.76, 191.16) on Layer -

Each dispatch port now gets its buffer in the floorplan (``flow/ldq_top/dispatch.tcl``), at the height where its wire leaves the predictor.
The heights are spread over the channel from 103.5 to 188.1 um in the order of the predictor's pins, and the ports run along the edge in the same order from west to east.
A port wire then drops on M7 and turns on M6 straight into the channel, and each channel row carries about five of them.
The buffers and port wires are kept from the repair, which would otherwise buffer the ports at the die edge again.

In run 12 the 633 port wires, about 100 um each, missed the 90 ps slew limit by 10 to 25 ps on the placement's mean wire.
From run 13 they are kept on M6 and M7, whose resistance is less than half that of M4 and M5, and the repair leaves two drivers over the limit:

.. code-block:: text

   run 12: [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 634 driver(s) or their loads, such as dsp_load[0].
   run 13: [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 2 driver(s) or their loads, such as input138385/Y.

The dispatch fence now takes its registers by name (d1_*, dsp_wait_*, dsp_ready), because the port buffer put the load and store qualifiers out of reach of the port trace.

East edges of the banks
-----------------------

Over a bank the top has only M7, which is vertical, so any horizontal wire there overflows.
The wires over the east ends of u_bank1 and u_bank3 were detours out of the full predictor channel (the dispatch wires beside u_bank1, and the APB counters and pclk logic beside u_bank3).
With the channel relieved they are gone: in run 15 a few gcells remain along u_bank3's east edge.

South strip and APB block
-------------------------

The snoop and APB ports, the clocks, resets and scan ports shared the 11 um of south edge below the predictor channel, and the pclk registers of the APB block filled their 18 um fence.
Their read multiplexer and copy logic (about 700 cells, with 700 repair buffers) stood up to 80 um west in the south strip under u_bank3, whose horizontal tracks they filled.

The snoop now enters below the bank channel, which leads straight to its S2 copies in the center channel.
The pclk fence is 30 um tall, and the logic of its fan-in cone (four levels back from the pclk registers, 944 cells) shares it.
In run 14 the south strip's overflow fell to a sixth of that of run 13.

West crossing
-------------

With the port buffers, the west column (11.2 um wide) holds the load and store port registers and about 530 port buffers.
All 300 store pins had taken the 18 um of west edge beside the center channel, among the load pins.
The store ports now take the middle third of the west edge and the load ports its ends, which took the die over capacity from 5% to 4%.
The crossing is still the worst place: horizontal wires of the load and store ports leave the column over the west ends of u_bank0 and u_bank2, where the top has no horizontal layer.

Results
-------

======  =============================================  ========  ========  =========  ======  ================  =========  ==============
Run     Change                                         Placed    GR WNS    GR TNS     Cells   Die over          Tracks     Worst gcell
                                                       WNS (ps)  (ps)      (ps)               capacity          over 115%
======  =============================================  ========  ========  =========  ======  ================  =========  ==============
10      earlier flow, no port buffers                  +44.6     -72.4     -346       32,119  5%                28,775     428%
11      run 10 floorplan, port buffers                 +9.1      -98.6     -5,441     42,133  17%               147,691    1397%
12      dispatch buffers at the turn                   +0.4      -79.5     -383       31,619  8%                40,934     680%
13      dispatch port wires on M6 and M7               +28.8     -137.8    -1,080     31,810  5%                26,869     630%
14      APB pclk logic fenced                          +48.0     -142.6    -1,962     30,903  5%                30,985     706%
15      store ports in the middle of the west edge     +51.9     -97.6     -561       30,292  4%                20,598     659%
======  =============================================  ========  ========  =========  ======  ================  =========  ==============

The TNS after placement is 0 in every run.
The worst gcell moved from the predictor channel (365.9, 114.0 um in run 11) to the west crossing (12.5 to 17.1, 101.5 um from run 12).
In the shift mode run 15 meets by +581.4 ps after placement and +446.1 ps after global route, on the APB settings crossing.
Runs 12 to 14 were not timed in the shift mode.

.. image:: ldq_top_congestion_run11.png

.. image:: ldq_top_congestion_run13.png

.. image:: ldq_top_congestion_run15.png

The maps are runs 11, 13 and 15, with every gcell over its capacity shaded from yellow to red.

Track use, as nets whose M4 or M6 guides cross a vertical cut at the middle of each bank column:

=====================  ======  ==========  ==========
Cut                    Tracks  Run 11      Run 15
=====================  ======  ==========  ==========
center channel, west   432     403 (93%)   195 (45%)
center channel, east   432     216 (50%)   181 (42%)
north strip, west      511     545 (107%)  212 (41%)
north strip, east      511     310 (61%)   250 (49%)
south strip, west      511     530 (104%)  209 (41%)
south strip, east      511     368 (72%)   242 (47%)
=====================  ======  ==========  ==========

Worst path of each interface after global route:

======================  ===========  ===========  ===========  ====================================================
Interface               Run 10 (ps)  Run 11 (ps)  Run 15 (ps)  Worst path in run 15
======================  ===========  ===========  ===========  ====================================================
loads, S1 to S2         -46.7        -92.8        -97.6        s1_ldx_addr[111] to u_dist1.ld_addr_q[111]
loads, to the banks     +152.7       -98.6        +160.0
stores, S1 to S2        +66.5        +6.6         -38.8
stores, to the banks    +518.3       -12.5        +548.5
snoop, S1 to S2         +276.3       +255.2       +349.8
snoop, to the banks     +471.5       -25.4        +476.3
retire and squash       +43.6        -17.2        +48.0
allocation              +63.9        +17.6        +108.6
dispatch, port to D1    +70.3        -19.9        +219.1
dispatch, D1 to u_pred  +20.7        -83.1        +78.4
wait tags, out          +52.3        -41.3        +214.7
picker                  +39.7        +0.9         +65.6
flush, out              +171.0       +153.3       +112.7
training hand-off       +151.9       +164.3       +116.6
predictor settings      +24.5        +88.2        +24.2
load-result P1          +187.4       +136.4       +164.6
load-result P2          +127.5       +47.5        +98.3
APB, pclk to clk        +389.7       +412.0       +503.9
APB, clk to pclk        +181.3       +350.9       +531.4
======================  ===========  ===========  ===========  ====================================================

After placement, run 15 meets on every interface, with the squash to u_pred worst (s1_sq_rob[6] to u_pred/sq_rob[6], +51.9 ps).
After global route only the loads and stores from the west column miss, because their wires detour round the overflow at the crossing.

What failed or was not run
--------------------------

The global route still overflows 4% of the die at the west crossing, so detailed routing should not start from run 15.
The global-route WNS (-97.6 ps) misses with it. The placement meets.
Runs 12 to 15 were run stage by stage with the flow's own commands rather than through make, because the partition views' make rules now depend on the partitions' finished layouts, and make would have run the partitions again.
The layer adjustment (0.25) was not changed, and no run tried a per-layer value.
Moving the load and store port registers out of the narrow west column, or taking their port buffers out, was not tried.
Hold at the fast corner, the clock tree and detailed routing were not run.
The hold figures after placement (-0.0 to +21.0 ps) are at the slow corner with ideal clocks.
Synthesis was not run again, and the partitions were not placed again.
The congestion reports hold up to about 18,000 gcells, so overflow summed over them was used only to compare places within a run.

The early sign-off of run 15's placed.def ends PARTIAL, with lock, placement, sdc, constrained and exceptions passed.
