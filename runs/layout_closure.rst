Closure on the area goals
=========================

The locked limits added die-area goals: ldq_bank at most 14,000 um2, ldq_pred at most 18,300 um2 and ldq_top at most 98,000 um2.
The base of the previous record (bank run 5, predictor run 7, top run 23) met only the bank's, and its top was open on transitions and IR drop.
This record covers bank runs 6 to 8, predictor runs 9 to 15 and top runs 24 to 37; top runs 38 to 43, which closed the hold-buffer area and the clock rule, are in the record Top clock, hold buffers and channel drop, and top run 43 is the base of the release.

Outlines
--------

==========  =================  ============================  ==========  ==========
Level       Before             After                         Die area    Goal
==========  =================  ============================  ==========  ==========
ldq_bank    3200 x 288 sites   3240 x 280 (177.12 x 77.76)   13,773 um2  14,000 um2
ldq_pred    1696 x 732 sites   1822 x 666 (100.55 x 181.98)  18,298 um2  18,300 um2
ldq_top     504.90 x 201.96    494.10 x 197.64 (5:2)         97,654 um2  98,000 um2
==========  =================  ============================  ==========  ==========

The lower bank brings the 5:2 die down to 197.64 um.
The predictor gives the top 13.5 um of its height for the dispatch strip and takes the width that its goal allows, so the west column is 13.4 um.
At 3240 sites the bank was 56.1% used against 56% (run 6).
3260 sites met it (run 7), but the west column fell to 11.2 um and the port wires overflowed it at global route (top run 33, 2,920 gcells over).
The bank stays at 3240 sites and repairs hold with HB3 and HB4, which give more delay for their area than the BUFx2 that it took, and it is now 56.0% used (run 8).

Dispatch strip
--------------

In run 23 the 633 dispatch ports stood on M7 over u_pred, and each port wire crossed the predictor on M6 and M7 for about 110 um to its buffer in the predictor channel.
Those buffers' inputs were 105 to 126 ps at SS, and the repeaters of the channel's other nets found no room (199 pins over 90 ps).

.. code-block:: text

   dispatch_port_410/A    0.090000    0.126348   -0.036348 (VIOLATED)
   dsp_pc[79]             0.090000    0.108895   -0.018895 (VIOLATED)

A BUFx4 port driver reaches 90 ps at SS after about 100 um of M6, so no port wire may cross a partition (Specification, section Port wires over partitions).
The predictor's dispatch pins moved to its north edge, one M5 track apart, and each top port stands straight above its pin (at most 0.53 um aside).
The top's dispatch registers sit in a strip between them.

Left free, the registers spread over the north strip and down the channel, because the top's placement density is 0.15 (run 24).
Fenced over the whole strip, half of them stood east of the pins, which take only the strip's west 44 um, and the wires back crossed the strip's middle about 632 times against 284 horizontal tracks.
Run 26 routed that way with 214 gcells over by one to three tracks, and run 27, on the next predictor, did not close (15,955 violations).
Fenced over the pins' x range in the 8.1 um strip, the registers had too few tracks (run 29, 1,267 gcells over).
The strip is now 13.5 um, and the registers stand over the pins' x range and 5 um beyond it, above the three rows next to the predictor (run 30: no router violation).

With the 13.5 um strip the predictor at 1760 sites overflowed its global route beside the dispatch logic and lost 171 ps there (run 14).
At 1822 sites, the most that its goal allows, it routes at +0.7 ps (run 15) and signs off at +11.8 ps.

APB fences
----------

The APB fences were split at the predictor's settings pins, which left the pclk side 95% full and the clk side 38% (run 24).
They now share the channel by their cells' area, and each takes its fan-in logic.
In run 25 the clk side's counter logic had spread 40 um up the channel (-131 ps at global route, and the detailed route did not close beside it).

Hold buffers at the top
-----------------------

Every input of the top is registered next to its pin, and the port budgets count from a register's clock arrival, so the early and late derates of the 380 ps clock path to a port register apart from the reference register's take about 40 ps of hold at SS, with no common path to give back.
With the four HB cells allowed, the repair strung up to three small ones on each dispatch and load-result input, 4,530 buffers and 7.52% of the cell area (run 30).
HB3 and HB4 give 212 and 226 ps per um of cell width at SS, against 176 for HB1, and with those two alone the area is 6.36% (run 31).

Clock trees
-----------

=====  =====================================================  =================  ==========
Run    Change                                                 SS, widest from    Skew
                                                              the mean
=====  =====================================================  =================  ==========
7      before                                                  31.9 ps            55.7 ps
9      no rows in the macro rows' edge gaps                    46.0 ps            79.1 ps
12     BUFx8 and BUFx12f only, memories by estimate            63.9 ps            83.4 ps
13     memories measured on their placed buffers               19.5 ps            35.8 ps
15     final outline                                           18.5 ps            32.4 ps
=====  =====================================================  =================  ==========

The latest registers of predictor run 7 (u_lfst entries 104 to 107) sat in the gap under the south macro row, where the tree reached them only around the row.
Without rows there (run 9) they moved, but two causes remained.
The late registers hung on BUFx4 stages of 51 to 57 ps and the early ones on BUFx12f stages of about 32 ps, and the memories' clock buffers, hung on the nearest leaf's input net, came 46 ps early to 33 ps late.
With the larger buffers only, the registers lie within 29.7 ps of each other (run 12).
Each memory's clock buffer is now tried on the six best tree nets within 90 um of its pin, measured on its placed buffer, and kept on the one nearest the registers' mean (at most 13.1 ps from it at the tree).
In run 12 the reach was 40 um, and the south row's pins, in the edge gap, had no tree net that near.

At the top the load-result P1 band hung on BUFx8 and BUFx4 stages and came 57 ps after the reference register, and hold repair ran out of room at 1,493 endpoints (run 28).
The top's tree also takes BUFx8 and BUFx12f only, and its registers lie within 19.5 ps of their mean at SS (run 31).

IR drop
-------

Sign-off reads a partition's current at its supply pins' centers.
In run 23 the predictor's 49 mW met the top's grid only at the 306 crossings of its M5 straps with the top's M6 straps at a 10.8 um pitch, and the drop at u_pred was 3.25% on VDD and 3.64% on VSS.
The top's M6 straps over the predictor now have a 5.4 um pitch, from a grid of the predictor's own, and the core's M6 stays at 10.8 um over the channels, whose buses need the tracks.
At 5.4 um everywhere the channels lost their tracks and run 25 did not route.
An estimate of the solver with the partitions' currents alone gave 6.7 mV at u_pred for run 23's grid, 4.8 mV for the new outline at 10.8 um and 1.7 mV at 5.4 um over the predictor.
The same estimate with the top's cells drawing 32 mW by their area put the worst drop of run 31 in the dispatch strip's top rows (1.5%), 10.4 um above the last M6 strap.
From run 33 the core's M6 straps are spread evenly over the core height, so the last one lies over the north rows.

Flow against sign-off at the port registers
-------------------------------------------

Sign-off read top run 36 at -13.3 ps on 32 dispatch and snoop inputs, which the flow had left at +0.5 ps.

.. code-block:: text

   fail setup/func/SS: -0.013274 ns (at least 0), dsp_pc[180] to d1_pc[180]$_DFF_P_/D; 32 of 11333 endpoints miss

The port budgets count from the register nearest the mean clock arrival, and the constraints choose it when they are read.
The flow read them on the placement's wire estimate and so counted from another register than sign-off, which chooses on the extracted wires (u_dist0.sn_line_q[37] in that run).
Each of those inputs carried five hold cells, so its setup had no room for the difference.
From run 37 the routed repair and the final report read the constraints again on the routed wires, and the repair aims 5 ps over setup.

Hold buffers and the dispatch clock
-----------------------------------

The hold-buffer area depends on the clock arrival of the port registers, since every registered input needs about 65 ps of hold at FF.
The dispatch registers stand at the die's far corner from the clock pin.

=====  ==============================================  ==============  ===================  ============
Run    Tree and fence                                  Hold buffers    Dispatch clock pins  Clock rule
=====  ==============================================  ==============  ===================  ============
31     48 ps slew aim, fence 5 um beside the pins      6.36%           52.0 ps at TT        19.5 ps
34     same, bank run 8                                8.92%           67.9 ps at TT        20.1 ps
36     40 ps slew aim                                  8.69%           46.0 ps at TT        not run
37     40 ps slew aim, reference on routed wires       8.69%           46.3 ps at TT        36.4 ps
=====  ==============================================  ==============  ===================  ============

With the tree aiming at 48 ps the dispatch clock pins broke sign-off's 60 ps at TT (run 34), and with 40 ps the dispatch registers came 36.4 ps after the mean at SS (run 37), beyond the project's 30 ps rule.
The top's hold-buffer area (8.69%) and its clock rule at SS stay open in signoff/pending with these figures.
A fence 12 um beside the pins, which would have thinned the registers, filled the predictor channel's mouth (run 35).

Result
------

=========================  ================  ================  ================
Figure                     ldq_bank run 8    ldq_pred run 15   ldq_top run 37
=========================  ================  ================  ================
Die area                   13,773 um2        18,298 um2        97,654 um2
Placed cells               54,673            67,890            29,411
Flow setup, hold           +45.7, +11.1 ps   +0.7, +9.1 ps     +5.7, +8.3 ps
Sign-off setup, hold       +57.4, +10.6 ps   +11.8, +8.4 ps    +9.7, +8.1 ps
Sign-off verdict           PASS              PASS              OPEN (IR)
=========================  ================  ================  ================

Flat timing of the three (make flat) passes in both modes: +5.8 ps setup at SS and +8.3 ps hold at FF in func.

The top's whole run gives SIGNOFF OPEN: every check passes but the IR drop, which sign-off reads at 2.88% at u_pred with the partition's current at its pins' centers.
The project's estimate with each partition's current on its own pins (make ir-spread, the cells' power from that run) reads 1.50% on VDD and 1.99% on VSS, worst at (382.3, 77.0) um in the predictor channel beside the APB fences, so the top misses its share there too (1.12% on run 34).
Its ten-times-power run fails as it must (make ir-spread-negative).
The project's checks at the top pass but for the hold-buffer area and the clock rule above; the partitions pass all of them.

