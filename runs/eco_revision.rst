Extended-lifetime revision
==========================

The revision raises the hold uncertainty from 5 ps to 10 ps and lowers the data-net transition limit from 90 ps to 70 ps.
``make eco-LEVEL`` applies it to each level's routed base database (bank run 5, predictor run 7, top run 23), under the level's own constraints followed by ``eco/revision.sdc``.
The script lifts the fences, removes the fill, extracts, repairs slew and hold on the extracted wires, routes the changed nets again, fills and extracts once more.
The partitions go first, and the top is repaired against their revised timing views.

Revision on the closed base
---------------------------

The revision was made again on bank run 8, predictor run 15 and top run 37, with the same scripts.

========  ============  ===========  ==============================  ============  ============
Level     Setup (flow)  Hold (flow)  Instances touched               Hold buffers  Router
========  ============  ===========  ==============================  ============  ============
ldq_bank  +45.7 ps      +9.8 ps      1.38%: 664 added, 86 resized,   3.59%         0 violations
                                     4 moved
ldq_pred  +1.0 ps       +8.1 ps      0.78%: 244 added, 42 resized,   1.53%         0 violations
                                     246 moved
ldq_top   +5.2 ps       +3.3 ps      1.54%: 328 added, 116 resized,  8.66%         0 violations
                                     9 moved
========  ============  ===========  ==============================  ============  ============

The first whole run of the bank's revision failed only on two clock-buffer inputs at 71.0 and 70.6 ps at SS, because the revision's constraints set the 70 ps limit on every net.
The specification gives it to data nets, so ``eco/revision.sdc`` now sets it with -data_path, and the clock pins keep the base limit and the clock rule; the table is from the revision made after that change.
The top's revision added 237 repeaters for the 70 ps transition limit and no hold cell, because the base repairs hold with 8 ps over its 5 ps of uncertainty.
Its hold-buffer area stays at the base's 8.66%, over the 7% limit (see the pending row hold_buffers_ldq_top).
The flow's own report of each revision leaves 2, 1 and 1 pins over the limit after the last repair round; only a sign-off run of the revision judges them.
Flat timing of the revised hierarchy (make flat-eco) passes in both modes: +3.0 ps setup at SS and +3.3 ps hold at FF with 10 ps of hold uncertainty.
The counts of touched instances leave out fill and decap cells, which the revision removes and lays again.


========  ============  ===========  ===============  ==============================  ============  ============
Level     Setup (flow)  Hold (flow)  Transition       Instances touched               Hold buffers  Router
========  ============  ===========  ===============  ==============================  ============  ============
ldq_bank  +45.9 ps      +10.2 ps     0 over 70 ps     1.40%: 656 added, 117 resized   3.44%         0 violations
ldq_pred  +0.9 ps       +8.1 ps      0 over 70 ps     0.40%: 207 added, 67 resized,   1.49%         0 violations
                                                      9 moved
ldq_top   +0.5 ps       +3.9 ps      1,208 over 70    3.12%: 696 added, 154 resized,  6.56%         0 violations
                                                      134 moved
========  ============  ===========  ===============  ==============================  ============  ============

The hold figures are the flow's own extraction with the revised 10 ps of uncertainty.
Before the repair the bank read +5.9 ps, and 31 of its pins and 251 of the predictor's were over 70 ps.

First try of the top
--------------------

The top's first round could not legalize its new hold buffers, 177 sites short in a full fence, and the repair undid it:

.. code-block:: text

   [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize: 177 sites short.
   [INFO RCX-0912] Round 1 undone: DPL-0038.

The fences placed the base design and are lifted for the revision, and the top keeps 3 ps of hold margin over the revised uncertainty, in place of the partitions' 8 ps, because its base already has 6.28% of hold buffers against the 7% limit.

Transition at the top
---------------------

The top leaves 1,208 pins over 70 ps in the flow's report.
They are the nets that already missed 90 ps in the base (the dispatch port wires over u_pred and long nets in the predictor channel) and the top's long strip and channel nets, whose repeaters the routed repair places where the crowded channels leave room.
This is open in the pending list.

Sign-off
--------

The bank's and the predictor's revisions give SIGNOFF PASS in whole runs (bank setup +54.4 ps and hold +5.3 ps, predictor +7.5 ps and +6.9 ps, both with 10 ps of hold uncertainty and no pin over 70 ps).
The top's revision gives SIGNOFF FAIL: 28 checks pass, setup +2.9 ps and hold +3.5 ps among them, and 1,146 pins are over 70 ps at SS.
That run began before the predictor revision's own run had ended, so its IR check counted no power for u_pred and its level check found no run of the predictor's revised GDS.
The lines are in the sign-off excerpts.

Clock tree and transitions of the partitions' revisions
-------------------------------------------------------

The whole run of the predictor's revision failed on its frozen clock tree and on transitions:

.. code-block:: text

   fail clock_tree: 1 changes: u_gate_d2.u_icg (was ICGx1_ASAP7_75t_R on clkbuf_leaf_2_clk.Y at 26.136 167.13 MX, is ... at 25.866 167.13 MX)
   fail slew/func/SS: 26 pins over; worst load_slew82300/A 0.1445 ns (at most 0.07), load_slew59495/Y 0.1316 ns (at most 0.07)
   fail slew/func/TT: 5 pins over; worst load_slew82300/A 0.1027 ns, remap39885/A1 0.08415 ns
   fail slew/func/FF: 4 pins over; worst remap39885/A1 0.08364 ns, load_slew82300/A 0.08324 ns

The clock gate moved because every base cell was movable while the routed repair legalized its new cells.

The flow and sign-off did not disagree on the transitions.
The flow's final report of that revision listed 31 pins over 70 ps, with the same worst pin at 144.3 ps, and the figure of one pin came from the repair's last round, which repairs a few nets at a time.
The repair's rounds had ended short of the target (RCX-0970), because each round that took on the last nets was undone for lost setup or for cells that did not route.
The 26 pins lay on 12 nets, and 9 of them ran from the south face of the north memory row into the pin channel between u_ssit0 and u_ssit1.
The router took these 3 to 4 times their span, mostly on M5 over u_ssit0, because the channel's mouth has more nets than tracks (load_slew59495, a BUFx2 added by the repair, drove 82 um of wire to a load 21 um away).
The extractions differ by net length.
Sign-off's parasitics, from the open extractor with the kit's rules and via resistances, give slews 3% lower than the router's own extraction on most nets, but on some nets longer than 60 um they give more (remap39885/A1: 82.4 ps in the flow, 87.3 ps in sign-off).
The table compares the two on the first revision, and on a later layout one net of 85 um read 14% more.

========================  ==========================  ====================  ====================
Wire of the net           Pins over 55 ps (flow)      Median sign-off/flow  Largest sign-off/flow
========================  ==========================  ====================  ====================
under 20 um               2,469                       0.969                 1.003
20 to 40 um               902                         0.958                 1.007
40 to 60 um               636                         0.966                 1.029
60 um and more            316                         0.977                 1.108
========================  ==========================  ====================  ====================

The revision now holds every base cell FIRM while the repair runs and sets it PLACED again afterwards, so only new cells move.
The router's repair does not resize a FIRM cell, so the revision resizes almost nothing.
``eco/eco.tcl`` compares every clock-tree cell (the buffers, inverters and clock gates from the clock source down to the registers and macros) with the base by master, site, orientation and driving pin, writes the count into ``reports/eco_changes.rpt`` and stops on any change.

After the repair's rounds, the slews are read on the router's extraction and on the open extractor's, run as sign-off runs it (``eco/open_extraction.tcl``, whose SPEF of the predictor equalled sign-off's SS parasitics line for line).
Each net that is over its limit in either view is mended on its own, in a trial that is taken back if it fails.
The tries are, in order: a reroute ahead of the other nets within 1.3 times the span of its pins, a BUFx6f or INVx6 in place of a weaker driver, and one buffer (BUFx12f, BUFx6f or BUFx4f) at 0.5, 0.35, 0.65 or 0.8 of the wire from the driver to the farthest load.
A try is kept when the net comes out 15% under its limit on the flow's extraction (or 2% under it on the open one), no more pins are over the limit, setup and hold keep their slack or stay above 0 and the hold margin, and the router leaves no violation.
The check repeats up to three times, because a mended net can throw a neighbour over the limit.
On the predictor the first pass mended net1484 by a reroute and three nets by a BUFx6f driver, and the second pass rerouted net55000, which the first changes had pushed to 70.1 ps.
The bank's repair left no net over its limit in either view.
The final report adds the open extractor's count of pins over the limit.

Other ways were tried on the predictor and left more pins over 70 ps in the flow.
A slew margin of 7% or 12% in the repair left 47 and 57, because its rounds then ended sooner.
Leaving the drivers of the nets over the limit free to resize left 12.
A second call of the routed repair changed nothing, and a plain repair_design with a full reroute lost 130 ps of setup.

Partial sign-off runs (``--only frozen,timing``, signoff 1.6d) on the new revisions, against the whole runs of the earlier ones:

==============================  ==============================  ==============================
Figure                          Before (whole run)              After (partial run)
==============================  ==============================  ==============================
pred frozen clock_tree          1 change (u_gate_d2.u_icg)      0 changes
pred slew over 70 ps            26 SS, 5 TT, 4 FF               0; worst 68.6 SS, 65.2 TT,
                                                                67.8 FF ps
pred setup, hold (sign-off)     +12.9 ps, +3.9 ps               +10.1 ps, +4.4 ps
pred setup, hold (flow)         +1.0 ps, +8.1 ps                +0.0 ps, +8.0 ps
pred instances touched          0.78%: 244 added, 42 resized,   0.38%: 257 added, 3 resized
                                246 moved
bank frozen                     pass                            pass
bank slew over 70 ps            2 SS, clock-tree inputs         2 SS, clock-tree inputs
                                (71.0, 70.6 ps)                 (71.1, 70.6 ps)
bank setup, hold (sign-off)     +57.4 ps, +9.6 ps               +57.4 ps, +9.6 ps
bank instances touched          1.38%: 664 added, 86 resized,   1.29%: 704 added
                                4 moved
==============================  ==============================  ==============================

The predictor's partial run passes every check of the frozen and timing groups (electrical, slack, corners, parasitics, clocks, constraints, exceptions and SDC).
It failed only on the rows ldq_pred_eco:frozen and ldq_pred_eco:electrical of the pending list, under which nothing failed any more, and both rows are removed.
The bank's partial run ends SIGNOFF PARTIAL with electrical open: sign-off 1.6d still holds the two clock-tree buffer inputs to the limit that the revision sets on data paths alone, so the row ldq_bank_eco:electrical stays.

The bases (build/ldq_bank/finish.odb and build/ldq_pred/finish.odb) are unchanged.
Their stage input hashes no longer match the layout scripts at hand, so the revisions were made with ``make -o build/LEVEL/finish.odb eco-LEVEL PNR_THREADS=4``, which keeps make from rebuilding a base.
Not run: whole sign-off runs of both revisions (function, logic, layout and decks checks and the record), the top's revision with these scripts, flat timing of the revised hierarchy and the hand-off of the revision.

Revision on top run 43
----------------------

The top's revision was made on top run 43 with the scripts above, against the partitions' present revisions (``make eco-ldq_top``, 4 threads).
Its first run left 5 pins on 3 nets over 70 ps on the open extraction:

.. code-block:: text

   input68358/A                           70.00   88.99  -18.99 (VIOLATED)
   input67830/A                           70.00   80.86  -10.86 (VIOLATED)
   input68366/A                           70.00   76.87   -6.87 (VIOLATED)
   dsp_store[3]                           70.00   74.71   -4.71 (VIOLATED)
   dsp_load[3]                            70.00   72.03   -2.03 (VIOLATED)

They are the port wires of dispatch lane 3 (dsp_valid[3], dsp_load[3], dsp_store[3]), whose pins stand at x = 412.6 um on the north edge and whose port buffers stand 27 um west and 18 um south of them at the predictor channel's mouth.
The router had taken the wires about 117 um for a span of 45 um, which the base's 90 ps limit allowed.
The one-by-one mending skipped every net without a driving cell, so it never tried these.
It now also takes a net driven by an input port: first a reroute ahead of the other nets within 1.3 times the span of its pins, then the port's one buffer moved beside the pin.
The reroute alone mended all three (58 to 61 um, 56.2 to 58.8 ps for the 59.5 ps aim).

================================  ==============================  ==============================
Figure (flow's report)            First run                       With port nets mended
================================  ==============================  ==============================
Setup, hold                       +11.6 ps, +3.3 ps               +11.6 ps, +3.3 ps
Pins over 70 ps, open extraction  5 on 3 nets                     0
Nets mended one by one            7                               10
Instances touched                 1.02%: 289 added, 5 resized     1.02%: 289 added, 5 resized
Clock-tree cells changed          0 of 273                        0 of 273
Hold buffers (make checks-eco)    not run                         6.59% of 4,303.6 um2
================================  ==============================  ==============================

The partitions' revisions came out byte for byte as before with the new script (bank 1.29% touched, predictor 0.38%; hold buffers 3.59% and 1.53%).
The top's two kept repair rounds added 267 repeaters and 22 hold buffers (for 16 hold ends, then 3), since the base's hold margin covered the other ends under the added 5 ps of uncertainty; the third round changed nothing (RCX-0970).

A partial sign-off run of this revision (``--only frozen,timing``, signoff 1.6d) passed the frozen table, slack (setup +28.1 ps, hold +2.9 ps with 10 ps of hold uncertainty), corners, parasitics, clocks, exceptions, constraints and SDC.
Electrical stayed open on three clock-tree buffer inputs and no data pin:

.. code-block:: text

   clkbuf_leaf_114_clk/A                   0.070000    0.078022   -0.008022 (VIOLATED)
   clkbuf_leaf_115_clk/A                   0.070000    0.076890   -0.006890 (VIOLATED)
   clkbuf_6_3_0_clk/A                      0.070000    0.070972   -0.000972 (VIOLATED)

These are pins of the frozen clock tree, which the revision does not change, and the 70 ps limit is the data nets' (``set_max_transition -data_path``); sign-off holds them to it as it does the bank's two, and the row ldq_top_eco:electrical now says so.

Release run
-----------

The release run (``make signoff THREADS=12`` in a clean checkout of commit bc3ecdf) made the three revisions again from the rebuilt bases and ran each one's whole sign-off, its layout targets (``make checks-eco``) and flat timing of the revised hierarchy.
The revisions came out as in the sections above.
The flow's figures of the base use the base's 5 ps of hold uncertainty, those of the revision its 10 ps.

========  ======================  ======================  ==================================  ============  ============
Level     Flow setup, hold        Sign-off setup, hold    Instances touched                   Hold buffers  Verdict
          (base, revision)        (revision)
========  ======================  ======================  ==================================  ============  ============
ldq_bank  +42.5, +11.1 ps;        +57.4, +9.6 ps          1.29%: 704 added                    3.59%         OPEN
          +45.7, +9.8 ps
ldq_pred  +5.8, +9.1 ps;          +10.1, +4.4 ps          0.38%: 257 added, 3 resized         1.53%         PASS
          +0.0, +8.0 ps
ldq_top   +11.6, +8.3 ps;         +28.1, +2.9 ps          1.02%: 289 added, 5 resized         6.59%         OPEN
          +11.6, +3.3 ps
========  ======================  ======================  ==================================  ============  ============

Every level's report (``reports/eco_changes.rpt``) reads 0 clock-tree cells changed (of 736, 765 and 273) and 0 pins over the slew limit on the open extraction, and sign-off's frozen table passes at every level.
The touched counts leave out taps, end caps, fill, decaps and the partitions themselves, as the Specification states in section Late change.
Flat timing of the revised hierarchy passes in both modes: +1.3 ps setup at SS and +3.4 ps hold at FF in func, with 10 ps of hold uncertainty.
The spread-current drop of the top's revision (``make ir-spread-eco``, run in the same checkout after the release run) is 0.78% on VDD and 0.67% on VSS.

The open items are sign-off's, and the pending list gives them as 'tool:' rows:

.. code-block:: text

   SIGNOFF OPEN ldq_bank_eco (not signed off): 27 passed; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
   fail slew/func/SS: 2 pins over; worst clkbuf_2_0__f_clk/A 0.07107 ns (at most 0.07), clkbuf_leaf_9__06609_/A 0.07057 ns (at most 0.07)
   SIGNOFF PASS ldq_pred_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ldq_top_eco (not signed off): 26 passed; open: ir, electrical, levels; not applicable: lock, antenna, rebuilt, faults, record
   fail slew/func/SS: 3 pins over; worst clkbuf_leaf_114_clk/A 0.07802 ns (at most 0.07), clkbuf_leaf_115_clk/A 0.07689 ns (at most 0.07)
   fail drop/VDD: 2.8183 % (at most 1.5), 19.7 mV at u_pred (444.053, 92.094)
   fail ldq_bank: build/signoff/ldq_bank_eco/report.json says OPEN [open: listed at the block's level]

The top's level check fails only because it reads the bank revision's OPEN run.
Not checked on the revision: the project's scan, reset and clock checks (``make checks-LEVEL``), which run on the base; the revision changes no register, scan connection or clock-tree cell, which its frozen table and the clock-tree comparison hold.
