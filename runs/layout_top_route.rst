First global route of the top
=============================

The top was placed with the partitions as abstracts (their placed LEF and slow-corner timing model) and routed globally.
The router reported an overfull die in both runs:

.. code-block:: text

   run 1: 15% of the die asks for more than detailed routing can fill, up to 1827% near (12.5, 150.5) um
   run 2: 20% of the die asks for more than detailed routing can fill, up to 735% near (365.9, 163.0) um
   run 2: capacity:13 usage:88 at (393.3, 189.8), nets dsp_pc, dsp_rob, dsp_wait_rob

The track use of the center channel and the strips was counted from the route guides, as the nets whose M4 or M6 guides cross a vertical cut at the middle of each bank column.

=====================  ======  =========  =========  ======
Cut                    Tracks  Run 1      Run 2      Plan
=====================  ======  =========  =========  ======
center channel, west   432     325        496        215
center channel, east   432     368        427
north strip, west      511     114        126        about 300
north strip, east      511     153        85
south strip, west      511     224        231        about 300
south strip, east      511     158        125
=====================  ======  =========  =========  ======

In run 1 the load and store port registers were free, and the placer drew them toward the crossing, the center of their four banks.
For run 2 they were fenced into the west column, where the plan puts them.
The center channel still carries about twice the planned bits, and the strips less than half, so the load buses and their repair buffers still run through the center channel rather than the strips.
The next fix is to keep the load-bus buffers out of the center channel (a fence for the load fan-out in the strips), and to check the count again.

Timing
------

=====  ==========  ============  =========
Run    WNS (ps)    TNS (ps)      Hold (ps)
=====  ==========  ============  =========
1      -581.9      -75,572       -4.3
2      -581.5      -127,799      -3.6
=====  ==========  ============  =========

The worst clk paths run from the load port register to the far bank's entry pins:

.. code-block:: text

   s1_ldx_lqid[22]$_DFF_P_/CLK -> u_bank3/ld2_entry[4]   arrival 821 ps
   u_bank3/clk library setup time                         -535.5 ps
   slack                                                  -482.8 ps

The bank's timing model needs these inputs 338 ps after the clock, while the far bank lies about 370 um from the west column.
This is a floorplan and RTL finding: the load-write path has no spare cycle, so either the load port registers are copied per strip and placed between the two banks of that strip, or the bank's input budget for ld* (250 ps) is raised together with a shorter write path inside the bank.
The remaining worst path (-488 ps) is scan_out[12], a pclk register, timed against clk by the top's SDC in the functional mode.

The early run of the top failed in run 1 because the partitions had no typical-corner view, which the sign-off configuration asks of every macro's Liberty.
The flow now writes a typical view as well. The configuration's [[macro]] entries must name it before the early run can pass.
