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
