Placement of the top, second round
==================================

The top was placed again from the run 4 floorplan with three changes: the scan ports' constraints, the buffers that the repair may use, and the fences of the APB block.
Slack is at the slow corner with ideal clocks, after placement, in the functional mode unless stated.
Runs 5 to 8 are trials of the place stage alone on the run 4 floorplan, and runs 9 and 10 are full runs with the global route.

Scan ports
----------

scan_in[12] and scan_out[12] carry the pclk chain, so they are now timed against pclk.
In the functional mode scan_en is held at 0, so no scan flop captures SI and no receiver uses scan_out.
The scan ports there keep their 450 ps budget and their hold checks, but setup is not checked on them.
The shift mode still times them at 5 ns.

This was worth more than the floorplan.
In run 4 the scan paths missed by up to 583 ps, and the timing repair took the clock as out of reach and stopped early:

.. code-block:: text

   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the period would stay missed. Fewer steps were taken
   [INFO RSZ-9934] A few ends lie far behind all others; they were set apart, so that the others could meet.

With the same floorplan and flow and the new constraints alone (run 5), the functional WNS went from -230.0 to -10.3 ps.
The partitions' constraints were not changed, because both partitions meet with their scan ports timed (+22.6 and +27.5 ps).

Repair buffers
--------------

The chains of small buffers came from the slew repair, which took BUFx2 (about 0.5 fF of input) for the slew at each load.
The timing repair then sized some of them up and stacked more in front of the others, which left stages of 1 fF with 22 to 28 ps each.
Run 5 still had 8582 BUFx2 cells, and the S1 to S2 load path still had seven of them.
BUFx2 is now kept out of the top's repairs, so the smallest repeater is BUFx3.

A 100 um wire limit in repair_design was tried too, alone and with BUFx2 kept out.
Alone it made the result worse (-152.5 ps), and with BUFx2 kept out it changed nothing, so it is not in the flow.

===  ============================  ========  ======  =========
Run  Repair                        WNS (ps)  Cells   BUFx2
===  ============================  ========  ======  =========
5    as run 4                      -10.3     40,161  8582
6    no BUFx2, 100 um wire limit   +58.7     26,085
7    100 um wire limit             -152.5    43,925
8    no BUFx2                      +58.7     26,041  3
===  ============================  ========  ======  =========

The three BUFx2 cells left in run 8 are scan-out buffers that the stitch puts in.
The S1 to S2 load path (s1_ldx_fwd_rob[14] to u_dist3) now has 11 repeaters of BUFx3 to BUFx6f over 370 um, and it arrives at 540 ps where run 4 took 985 ps.
The squash to u_pred (s1_sq_rob to u_pred/sq_rob) arrives at 241 ps through four repeaters, where run 4 took 438 ps through twelve.
It meets without the copy of the register beside u_pred's pins, so no RTL change is needed for it.

APB fences
----------

The clk side of the APB block (u_apb_core, with the settings copies, counters and snapshots) is fenced beside the predictor's settings and event pins, 3 um beyond them at each end (about 40 to 80 um from the south edge).
The pclk side (u_apb_regs) is fenced in the south 18 um of the predictor channel, over the APB ports.
In run 4 one fence held both over 85 um of the channel, and the counters spread along all of it.
Once the buffer chains were gone the settings and counters met in either floorplan, and the split mostly helped the routes: the south strip's east half fell from 100% to 56% of its tracks, and the die over capacity from 9% to 5%.
The squash to u_pred lost 16 ps with the split (+61.0 ps in run 9, +44.6 ps in run 10) and is now the worst path.

Results
-------

=====  ===========  ===========  ========  =========  ======  ==================
Run    WNS (ps)     Shift (ps)   TNS (ps)  Hold (ps)  Cells   Die over capacity
=====  ===========  ===========  ========  =========  ======  ==================
4      -230.0                    -11,950   -4.0       42,303  18%
9      +58.7                     0         -4.2       26,041  9%
10     +44.6        +299.1       0         -4.3       32,119  5%
=====  ===========  ===========  ========  =========  ======  ==================

For run 4 the functional figure leaves out the scan ports. Runs 9 and 10 need no such filter.
The worst path of each interface, before (run 4) and after (run 10):

======================  ==========  ===========  ====================================================================
Interface               Run 4 (ps)  Run 10 (ps)  Worst path in run 10
======================  ==========  ===========  ====================================================================
loads, S1 to S2         -135.2      +73.3        s1_ldx_fwd_rob[27] to u_dist1.ld_fwd_rob_q[27]
loads, to the banks     +10.7       +165.5       u_dist2.ld_valid_q[1] to u_bank2/ld1_valid
stores, S1 to S2        +34.7       +190.3       s1_sta_addr[59] to u_dist1.st_addr_q[59]
stores, to the banks    +293.8      +528.1       u_dist1.st_addr_q[2] to u_bank1/st0_addr[2]
snoop, S1 to S2         +277.4      +322.1       s1_snp_line[13] to u_dist0.sn_line_q[13]
snoop, to the banks     +307.8      +501.3       u_dist2.sn_line_q[0] to u_bank2/sn_line[0]
retire and squash       -145.4      +44.6        s1_sq_rob[3] to u_pred/sq_rob[3]
allocation              +9.6        +160.7       u_pred/al2_pchash[0] to u_bank2/al_pchash[0]
dispatch, port to D1    +164.1      +145.6       dsp_valid[0] to d1_store[0]
dispatch, D1 to u_pred  +30.8       +57.9        d1_load[1] to u_pred/dsp_load[1]
wait tags, out          +28.2       +132.9       dsp_wait_rob[8] to its port
picker                  -34.8       +75.8        u_bank1/vio_rob[2] to u_picker.fl_lqid[4]
flush, out              +149.4      +180.5       u_picker.fl_lqid[3] to its port
training hand-off       +204.1      +169.9       u_picker.tr_valid to u_pred/tr_valid
predictor settings      -217.8      +96.0        u_apb_core.cfg_clear_interval[16] to u_pred/cfg_clear_interval[16]
load-result P1          +250.0      +224.0       lrb_in_lane2[31] to lrb_p1_lane2[31]
load-result P2          +44.5       +167.0       lrb_out_lane2[31] to its port
APB, pclk to clk        +275.9      +439.1       u_apb_regs.hold_clear_interval[16] to u_apb_core.cfg_clear_interval[16]
APB, clk to pclk        +400.8      +299.1       u_apb_core.snap_train_stale_count[8] to u_apb_regs.copy_train_stale_count[8]
scan in, clk chains     -337.8      no setup     scan_in[2] to u_bank1/scan_in[0] in run 4
scan out, clk chains    -325.9      no setup     u_bank2/scan_out[0] to scan_out[4] in run 4
scan in, pclk chain     -583.2      no setup     scan_in[12] to u_apb_regs.copy_snoop_flush_count[4]/SI in run 4
scan out, pclk chain    -495.1      no setup     u_apb_regs.copy_clear_count[12] to scan_out[12] in run 4
======================  ==========  ===========  ====================================================================

The interface report lists the scan ports as unconstrained in the functional mode, because only their hold is checked there.
In the shift mode the worst path is the snapshot crossing above (+299.1 ps).

Route and track use
-------------------

Run 10 still overflows 5% of the die:

.. code-block:: text

   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 428% near (365.9, 17.1) um.

.. image:: ldq_top_congestion_run10.png

The overflow is at the north end of the predictor channel and the predictor corner over it (the dispatch), along the east edges of u_bank1 and u_bank3 beside the predictor channel, and at the south-east corner of u_bank3 beside the APB registers.
Over the banks the top has only M7, which runs vertically, so the horizontal wires that leave the channel toward the banks' east pins overflow there.
Those are most likely the allocation and squash nets between u_pred's west edge and the banks, but the nets were not listed one by one.

Track use, as nets whose M4 or M6 guides cross a vertical cut at the middle of each bank column:

=====================  ======  ==========  ==========  ==========
Cut                    Tracks  Run 4       Run 9       Run 10
=====================  ======  ==========  ==========  ==========
center channel, west   432     352 (81%)   194 (45%)   182 (42%)
center channel, east   432     397 (92%)   213 (49%)   185 (43%)
north strip, west      511     278 (54%)   201 (39%)   204 (40%)
north strip, east      511     400 (78%)   235 (46%)   233 (46%)
south strip, west      511     291 (57%)   209 (41%)   197 (39%)
south strip, east      511     567 (111%)  510 (100%)  285 (56%)
=====================  ======  ==========  ==========  ==========

With the global-route estimate of the wires, the WNS of run 10 is -72.4 ps, on u_apb_core.ack to the enables of the snapshot registers.
In run 9 it was -72.3 ps, on u_apb_core.cfg_clear_interval[14] to u_pred.

Picture
-------

The placed picture is now drawn by KLayout from the placed DEF with the platform's and the partitions' LEFs (``flow/lib/placed_picture.py``), cells and fences only.
The image writer's GUI-0078 of run 4 could not be made again.
The existing ``flow/lib/picture.tcl`` wrote a picture of run 4's own DEF without error when the Qt platform was set to offscreen. Without that setting it stops with GUI-0077 because there is no display.
At 800 px its picture shows the partitions and straps but no standard cells, so it is not used for this one.

.. image:: ldq_top_placed.png

What failed or was not run
--------------------------

The global route still overflows (5% of the die), so the route target is not met and no layout here is final.
The global-route estimate misses by about 72 ps, although the placement meets.
The hold figure (-4.3 ps) is at the slow corner with ideal clocks. Hold at the fast corner, the clock tree and detailed routing were not run.
BUFx2 is also barred for later stages of the top, which leaves hold repair with BUFx3 as its smallest buffer. Its effect on hold was not measured.
Runs 9 and 10 use the top's netlist and partition views from before this round. Synthesis was not run again for the new constraints, which change only the scan ports that synthesis does not see.
The partitions were not placed again, and their early sign-off was not run again.

The early sign-off of run 10's placed.def ends PARTIAL, with lock, placement, sdc, constrained and exceptions passed.
The shift mode was timed only for run 10.
