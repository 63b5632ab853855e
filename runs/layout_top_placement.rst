Placement of the top with the distribution stage
================================================

The top was placed again after the distribution register S2 (u_dist0 to u_dist3) entered the RTL, with the partitions as placed abstracts, and routed globally.
Runs 1 and 2 are in the first global route record.
Run 3 is the first with the new floorplan, and run 4 the same floorplan with narrow fences.
Slack is at the slow corner with ideal clocks, after placement.

Floorplan changes
-----------------

Each u_dist copy is fenced beside its bank.
Its load registers stand in a 5.4 um band of the bank's strip, along the bank's load pins (their x span, found from the placed bank, plus 10 um each side).
Its search, head and squash registers stand in a 3.24 um band of the center channel along the bank's search pins.

Each load-bus bit now has one buffer for the north banks and one for the south banks at the west end of each strip (204 nets, 408 buffers, kept from the repair).
With one net to all four copies the shortest tree ran along the center channel and climbed over the banks on M7, and its repeaters filled the channel.

The predictor's 633 dispatch pins moved from its north edge to the north half of its west edge, facing the dispatch registers in the predictor channel.
On the north edge they lay under the top's dispatch ports, and over the predictor both sets could only come down on M7.
The dispatch ports are now on M7, so they drop straight to their registers, and the D1 and wait-tag registers are fenced in a 7 um band of the predictor channel along those pins.
The predictor placed again at +27.5 ps (it was +24.7 ps), and its early sign-off is still PARTIAL.

The APB registers and counters are fenced in the predictor channel south of 85 um, beside the predictor's settings pins.
Each load-result bit enters and leaves at the same x, so P1, the climb over the bank and P2 stand in one line, and P1 and P2 are fenced in 3.24 um bands along the die edge.

The timed placement of the top no longer buffers while the cells spread.
In run 2 those buffers were left as chains of six to nine BUFx2 cells of 1 to 2 fF each, which cost 150 to 250 ps on the retire and allocation paths.
Runs 3 and 4 both had this setting, so its effect alone was not measured.

Run 3 fenced whole strips and channels, and that showed why the strips had been nearly empty in run 2.
A cell outside a fence cannot stand in it, so the unfenced logic and every repair buffer had 2157 um2 left, mostly in the bank channel:

.. code-block:: text

   [INFO GPL-1003] Available Free Area          2157.2762
   [INFO RSZ-9935] Room is short: the rows, or -max_utilization, leave 0 um^2 for buffers and larger cells.
   [WARNING GRT-9012] 67% of the die asks for more than detailed routing can fill, up to 6416% near (196.1, 101.5) um.

In run 4 every fence is a narrow band, and the free area for the rest is back.

Results
-------

=====  ===========  ===========  ==========  =========  ======  ==================
Run    WNS (ps)     Functional   TNS (ps)    Hold (ps)  Cells   Die over capacity
=====  ===========  ===========  ==========  =========  ======  ==================
2      -581.5       -482.8       -127,799    -3.6       37,586  20%
3      -943.5       -913.5       -344,985    -4.2       29,552  67%
4      -583.2       -230.0       -11,950     -4.0       42,303  18%
=====  ===========  ===========  ==========  =========  ======  ==================

The functional figure leaves out paths from scan inputs and to scan outputs and scan-in pins.
The worst path of each interface, before (run 2) and after (run 4):

======================  ==========  ==========  =====================================================================
Interface               Run 2 (ps)  Run 4 (ps)  Worst path in run 4
======================  ==========  ==========  =====================================================================
loads, S1 to S2                     -135.2      s1_ldx_fwd_rob[14] to u_dist3.ld_fwd_rob_q[14]
loads, to the banks     -482.8      +10.7       u_dist3.ld_addr_q[28] to u_bank3/ld0_addr[28]
stores, S1 to S2                    +34.7       scan_in[11] to u_dist1.st_addr_q[58]/SI
stores, to the banks    +47.2       +293.8      u_dist0.st_mask_q[14] to u_bank0/st1_mask[6]
snoop, to the banks     -17.6       +307.8      u_dist0.sn_line_q[25] to u_bank0/sn_line[25]
retire and squash       -92.4       -145.4      s1_sq_rob[1] to u_pred/sq_rob[1]
allocation              -6.4        +9.6        u_pred/al2_entry[2] to u_bank2/al_entry[2]
dispatch, port to D1    -67.5       +164.1      dsp_valid[2] to d1_store[2]
dispatch, D1 to u_pred  -209.0      +30.8       d1_pc[207] to u_pred/dsp_pc[207]
wait tags, out          +9.7        +28.2       dsp_wait_rob[30] to its port
picker                  +34.3       -34.8       u_bank0/vio_rob[1] to u_picker.train_store_pchash[14]
flush, out              +41.7       +149.4      u_picker.fl_valid to fl_valid
training hand-off       +120.0      +204.1      u_picker.tr_valid to u_pred/tr_valid
predictor settings      +152.7      -217.8      u_apb_core.cfg_clear_interval[20] to u_pred/cfg_clear_interval[20]
event counters                      -230.0      u_apb_core.train_stale_event to u_apb_core.train_stale_count[31]
load-result P2          -147.1      +44.5       lrb_out_lane0[2] to its port
APB, crossings          +503.5      +275.9      u_apb_regs.hold_clear_interval[20] to u_apb_core.cfg_clear_interval[20]
scan in, clk chains     -219.6      -337.8      scan_in[2] to u_bank1/scan_in[0]
scan out, clk chains    -298.6      -325.9      u_bank2/scan_out[0] to scan_out[4]
scan in, pclk chain     -581.5      -583.2      scan_in[12] to u_apb_regs.copy_snoop_flush_count[4]/SI
scan out, pclk chain    -562.4      -495.1      u_apb_regs.copy_clear_count[12] to scan_out[12]
======================  ==========  ==========  =====================================================================

The load writes to the far banks, the dispatch and the load-result bus now meet.
The paths that still miss are made of long chains of small buffers from the slew repair (load_slew cells of BUFx2 with about 1 fF, alternating with BUFx12f).
On the S1 to S2 load path there are 27 buffers for about 370 um, 985 ps in all, and the settings path to the predictor has 15:

.. code-block:: text

   load_slew209297/Y (BUFx2_ASAP7_75t_SL)   1.07 fF   44.43 ps
   load_slew208563/Y (BUFx2_ASAP7_75t_L)    0.86 fF   23.03 ps
   load_slew206798/Y (BUFx2_ASAP7_75t_L)    1.20 fF   22.94 ps
   ...
   u_dist3.ld_fwd_rob_q[14]$_DFF_P_/D       arrival 985.47 ps, slack -135.16 ps

The wires are short enough for a few large repeaters, so the next fix is in the repair of long nets, not in the floorplan.
The settings and counters lost slack because they now stand in the predictor channel, 85 um south of their former place, and the counter carry (the worst path of synthesis) now has the event wire in front of it.
The squash to u_pred crosses 190 um of center channel from s1_sq_rob at the crossing.

Route and track use
-------------------

Run 4 still overflows 18% of the die:

.. code-block:: text

   [WARNING GRT-9012] 18% of the die asks for more than detailed routing can fill, up to 898% near (365.9, 171.0) um.

The map shows three places: the north end of the predictor channel and the corner of the predictor over it (the 633 dispatch ports and pins), the east end of the center channel toward the predictor's west pins, and the south strip under u_bank3 beside the APB fence.
The west half of the die and the crossing are clear.

.. image:: ldq_top_congestion_run2.png

.. image:: ldq_top_congestion_run4.png

The first map is run 2 and the second run 4, with every gcell over its capacity shaded from yellow to red (twice its capacity and more).
A new placement picture was not made, because the image writer failed (GUI-0078) on this run, so ldq_top_placed.png still shows run 2.

Track use, as nets whose M4 or M6 guides cross a vertical cut at the middle of each bank column:

=====================  ======  ==========  ==========
Cut                    Tracks  Run 2       Run 4
=====================  ======  ==========  ==========
center channel, west   432     496 (115%)  352 (81%)
center channel, east   432     427 (99%)   397 (92%)
north strip, west      511     126 (25%)   278 (54%)
north strip, east      511     85 (17%)    400 (78%)
south strip, west      511     231 (45%)   291 (57%)
south strip, east      511     125 (24%)   567 (111%)
=====================  ======  ==========  ==========

The load buses now run in the strips and the center channel carries the search traffic, as planned.
The south strip's east half is over its tracks, because the APB traffic, the snoop and the allocations of u_bank3 meet there.

What failed or was not run
--------------------------

The functional WNS (-230 ps) and the overflow (18%) miss their targets, so no layout here is final.
The scan paths miss in the functional mode for reasons outside the layout.
scan_in[12] and scan_out[12] belong to the pclk chain but the constraints time them against clk, and a bank's scan input has the top's 450 ps budget before it and its own 450 ps budget inside it.
Detailed routing, the clock tree, the fast corner and the top's own hold were not run.
The effect of the unbuffered timed placement was not measured apart from the fences.

The early sign-off of run 4's placed.def ends PARTIAL, with lock, placement, sdc and its other early items passed.
