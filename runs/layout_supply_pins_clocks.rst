Supply pins at the crossings and clock networks under 63 ps
===========================================================

Release 1.0 left two kinds of open items, each behind a 'tool:' row.
At the top, sign-off took each partition's whole current at the centres of its supply pin shapes, which were its full straps, so the predictor's 49 mW entered the top's grid along one row across u_pred (2.82% on VDD and 2.88% on VSS against 1.5%, top run 43).
In the revisions, sign-off held the frozen clock tree's pins to the revision's 70 ps data-net limit, and five clock-buffer inputs were over it (bank 71.1 and 70.6 ps, top 78.0, 76.9 and 71.0 ps at SS).
Bank runs 9 to 12, predictor run 16 and top runs 44 and 45 took both on.

Supply pins
-----------

Each partition's supply pins are now the pieces of its straps that the top's straps cross, cut at the end of the partition's layout (``flow/lib/supply_pins.tcl``).
The predictor's M5 straps meet the top's M6 straps every 5.4 um, 664 pin shapes on each net.
The banks are mirrored in x at the top, so their crossings must fall on the same places in both orientations, and the top's M7 straps now alternate VSS and VDD at half the pitch, placed from the banks' origins (Specification, section Power).
The top's floorplan stops unless every partition pin shape has a via of its own net; run 45 reports ``partition supply pin shapes with a via: 4968``.

With the top's M7 at 10.8 um for each net, bank run 9 failed its own drop:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 912 s
           fail drop/VSS: 2.0203 % (at most 1.5), 14.1 mV at u_pchash.u_macro (171.86, 62.712)

The VSS crossing nearest u_pchash stood at 166.86 um, 5 um west of the macro's middle, so its 6.7 mW ran along the M6 straps to it, and the VDD crossing at 172.26 um read 1.44%.
The top's M7 straps now stand at 5.4 um for each net, 0.288 um wide in place of 0.544 um, which keeps the M7 tracks, and u_pchash has M5 straps of its own at a 1.35 um pitch.
Bank run 10 put those straps over the macro's west edge, where its signal pins are, and the repair at global route added 1,500 cells (utilization 57.2%); in run 11 they start 1.08 um from that edge.

Clock networks
--------------

The tree builder aims its slew at the registers' pins only.
In bank run 8 a level-1 net ran 78 um to a level-2 buffer (68.9 ps at SS, with the flow's extraction), and a clock gate's tree hung ten leaves on one 265 um net (66.6 ps).
At the top, leaf buffers that joined their registers' fences had moved to their registers' middle after the tree was built, and stretched their parent's net along the fence to 65 um (75.9 ps), and a net between two upper levels ran 85 um to each of its two loads (70.2 ps).
The tree cells now stand at most 55 um apart in the bank and 40 um at the top, and a parent of moved leaves moves to the middle of its loads.
The project's clock rule now also holds every pin of each clock network to 63 ps at SS on the extracted base (``make checks-clocks-LEVEL``).

=========  =======================================  ===========  ===========  ===========  ============
Run        Change                                   Clock net    Clock, from  Utilization  Hold
                                                    at SS        the mean     (bank)       buffers
=========  =======================================  ===========  ===========  ===========  ============
bank 8     before                                   68.9 ps      16.7 ps      56.0%        2.92%
bank 9     tree cells 40 um apart                   56.5 ps      13.4 ps      56.4%        2.38%
bank 11    55 um apart, u_pchash straps             55.2 ps      16.5 ps      55.9%        2.80%
bank 12    70 um apart                              56.5 ps      17.9 ps      56.2%        3.07%
top 43     before                                   75.9 ps      25.3 ps                   6.59%
top 44     40 um apart, parents centred (bank 9)    56.9 ps      19.4 ps                   5.67%
top 45     M7 at 2.7 um (bank 11, predictor 16)     47.7 ps      19.1 ps                   6.98%
top 46     tree cells 70 um apart                   51.8 ps      17.7 ps                   4.26%
=========  =======================================  ===========  ===========  ===========  ============

The predictor's tree was already within 63 ps (59.5 ps at the memories' clock buffers) and is unchanged; run 16 is run 15's layout with its supply pins cut.
At 40 um the bank's tree took 429 more cells than run 8's and the bank missed its 56% utilization; at 55 um it met it.
The bank's insertion delay at SS rose from 268 ps (run 8) to 287 ps (run 11).
At the top, 40 um took the insertion delay at SS from 389 ps (run 43) to 571 ps (run 45), and the early and late derates over the longer tree brought the hold buffers to 6.98%, just under the 7% limit.
At 70 um (run 46) the net of 85 um is still split, the insertion delay is 422 ps and the hold buffers take 4.26%.

Revision of the top
-------------------

The revision of run 45 stopped at 6.69% of the instances touched, and that of run 46 at 4.94%, against 4%:

.. code-block:: text

   [INFO RSZ-9495] 1168 endpoints meet hold too narrowly for coupling and variation. They are padded ...
   [INFO RSZ-0032] Inserted 1082 hold buffers.
   Error: eco.tcl, 152 the revision touches 4.94% of the instances

The base top's hold repair mends only the ends that miss its margin, so many ends meet the revision's 3 ps margin narrowly (worst 3.3 ps), and the router's repair padded them all.
The top's revision now also mends only the ends that miss: on run 46 it touches 0.95% (257 cells added, one resized), changes none of the 270 clock-tree cells and leaves no pin over its slew limit on the open extraction, at +32.0 ps setup and +3.3 ps hold in the flow.

Release run
-----------

``make signoff THREADS=12`` in a clean checkout of commit 7e86e04 made these layouts again, byte for byte, and signed off every configuration (runs/signoff_excerpts.rst).

==============  ==============================  ==============================
Configuration   Release 1.0 (bc3ecdf)           Release 1.1 (7e86e04)
==============  ==============================  ==============================
ldq_bank        PASS, +57.4 / +10.6 ps          PASS, +55.3 / +10.4 ps, 0.54%
ldq_pred        PASS, +11.8 / +8.4 ps           PASS, +11.8 / +8.4 ps, 0.38%
ldq_top         OPEN on ir (2.88%)              PASS, +26.8 / +6.2 ps, 0.58%
ldq_bank_eco    OPEN on electrical (71.1 ps)    PASS, +55.2 / +9.4 ps, 0.60%
ldq_pred_eco    PASS, +10.1 / +4.4 ps           PASS, +10.1 / +4.4 ps, 0.38%
ldq_top_eco     OPEN on ir, electrical, levels  PASS, +31.5 / +1.2 ps, 0.58%
==============  ==============================  ==============================

The figures are sign-off's setup and hold slack and its worst static drop.
The top revision's hold slack, +1.2 ps, is the smallest margin of the release: its ECO keeps 3 ps over the revised uncertainty in the flow, and sign-off read 2.1 ps less.
