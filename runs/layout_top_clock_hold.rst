Top clock, hold buffers and channel drop
=======================================

Top run 37 left three misses: hold buffers at 8.69% of the cell area (limit under 7%), the dispatch registers 36.4 ps after the mean clock arrival at SS (limit 30 ps), and a drop of 1.99% in the predictor channel in the project's spread estimate.
Top runs 38 to 43 took them on, on bank run 8 and predictor run 15.

Hold buffers
------------

The top held 4,650 hold cells.
Traced to their endpoints, they sat on the port registers' inputs: 1,439 on the load-result P1 band, 1,662 on the dispatch registers and about 1,500 on the load, store and snoop port registers.
At FF these inputs ended 35 to 75 ps over the 8 ps margin (median by group, read on run 37 with the sign-off constraints), while an HB3 gives about 35 ps there.

.. code-block:: text

   d1_pc                n= 368 FF min   21.4 med   48.6  SS min   67.9 med  124.1
   lrb_p1_lane1         n= 140 FF min   11.9 med   70.9  SS min   50.9 med  174.6
   s1_sta_addr          n=  86 FF min   61.3 med   74.6  SS min  146.0 med  180.2

Two causes added up.
The hold repair also pads ends that already meet the margin narrowly, and at global route it found 827 endpoints that the changed wire estimate had moved below the margin and gave each a whole HB3 more.
The top's hold repair now mends only the ends that miss, and once the final global routes are laid, a hold cell goes, or becomes a smaller HB cell, where every corner keeps the margin and a guard of 6 ps without it; the repair then runs again and the routes are laid again.
On run 43 that took out 162 cells and made 794 smaller, and the routed repair added 4.

The dispatch registers' late clock had added to their need (see below).

Clock rule
----------

The late registers of run 37 (27 of them, up to 426 ps against a mean of 389.6 ps at SS) all hung on one leaf buffer that stood 24 um west of them, outside the dispatch fence, because the tree's buffers join no fence and the legalizer had put it beside it.
Its parent stood 58 um to the east, so the leaf drove its registers over a long wire on the far side of a detour.

=====  ==============================================================  ===============  ============  ==========
Run    Change                                                          SS, widest from  Hold          Flow setup
                                                                       the mean         buffers       at route
=====  ==============================================================  ===============  ============  ==========
37     before                                                          36.4 ps          8.69%         +5.7 ps
38     hold ends that miss only; leaf buffers join the fence; clock     32.4 ps          6.45%         +7.7 ps
       buffers padded by 8 sites
40     no padding at the tree stage                                    31.4 ps          6.85%         +7.9 ps
41     leaf buffers moved to their registers' middle                   31.7 ps          7.19%         +8.9 ps
42     the setup repair's clock buffers taken out                      22.8 ps          7.05%         +9.9 ps
43     spare hold cells taken out on the final global routes           25.3 ps          6.59%         +11.9 ps
=====  ==============================================================  ===============  ============  ==========

The padding of run 38 (and of run 39, outside the fences only) made the legalizer after the tree move cells by up to 304 um, setup fell to -193 ps at that stage, and the repair at global route added about 4,000 cells to recover.
Without it the tree still left the dispatch leaf buffers at the two ends of the fence, 20 um from their registers (run 40), so a leaf buffer whose registers all stand in one fence within 25 um now joins it at their middle.
On run 41 the latest register was then u_picker.fl_valid, 31.7 ps after the mean behind a clock buffer that the setup repair had added at global route to delay its clock.
The buffers that the setup repair adds to a clock tree are now taken out again, and the routed repair mends their paths.
The padding now applies only at global route, to the tree's buffers outside fences.

Drop in the predictor channel
-----------------------------

Sign-off's own IR map of run 37 showed the same spot as the spread estimate, apart from u_pred.

.. code-block:: text

   clkbuf_9_13__f_clk 382.3200 77.2200 13.96
   clkbuf_leaf_117_clk 382.3200 77.2200 13.96
   load_slew93979 382.9950 77.2200 12.71

Five clock buffers of the dispatch branch stood side by side in one row at the channel's west edge, and their current, 0.24 mA, left that row through a single stack of rail vias to the M5 strap 2.4 um away.
The rows above and below read 2 mV.
With the leaf buffers in the dispatch fence and the tree's other buffers padded by 4 sites at global route, the worst top cell in sign-off's map of run 43 reads 5.3 mV (0.76%), and the spread estimate (make ir-spread) passes with 0.82% on VDD and 0.68% on VSS.
Sign-off itself still reads 2.82% and 2.88% at u_pred, where it lumps the predictor's current, and that row stays open as a limit of the command.

Result
------

Top run 43 (commit of this record): flow setup +11.9 ps and hold +8.3 ps at route, 28,923 placed cells, hold buffers 6.59%, clock 25.3 ps from the mean at SS and clock-pin slew 36.8 ps at TT.
Every project check of the top passes, and flat timing passes in both modes (+5.8 ps setup at SS and +8.3 ps hold at FF in func).
Sign-off: setup +28.9 ps and hold +7.9 ps; every check passes but ir, which is open on the row above, and record, whose figures moved with the run. The run made again with --record gives SIGNOFF OPEN with 28 checks passing and ir open.
