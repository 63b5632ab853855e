New base with spare cells and the metal-only fix
================================================

Release 1.1 had no spare cells, so the read window of 32 cycles could not be made by metal only on it (Design review, row M1).
Every level was laid again with spare clusters (Specification, section Spare cells): bank run 13, predictor runs 17 and 18, top run 48.
The fix was then made on the new predictor by metal only (Specification, section Metal-only change).

Spares and utilization
----------------------

Spares are placed after the first global placement, fixed on free sites, before the chains are stitched, and the timing-driven placement works around them.
No level needed an area recovery: laid again, the bank reached 56.0% and the predictor 60.4%, with the spares in.
The bank is within 9 um2 of its target, at 55.98%, so any further spare there needs a recovery of that size.
The trial recovery on the bank's tree stage freed 21.6 um2 for 3.2 ps of the placement estimate's worst slack.

=========  ================================  ===========  ===========  ============  ==========
Level      Run                               Spare cells  Cell area    Utilization   Hold
                                                          um2                        buffers
=========  ================================  ===========  ===========  ============  ==========
ldq_bank   release 1.1 (run 11)              none         7,221        55.9%         2.80%
ldq_bank   run 13                            100          7,230        56.0%         3.00%
ldq_pred   release 1.1 (run 16)              none         9,121        62.0%         1.48%
ldq_pred   run 17                            96           8,884        60.4%         1.42%
ldq_top    release 1.1 (run 46)              none         4,174                      4.26%
ldq_top    run 47 (on predictor run 17)      217          4,235                      5.28%
=========  ================================  ===========  ===========  ============  ==========

Memory clocks in the predictor
------------------------------

Predictor run 17 failed the project's clock rule on four clock-network pins, the inputs of the SRAMs' clock buffers:

.. code-block:: text

   FAIL ldq_pred slow clk: clock-network transition 71.9 ps at worst over 5808 pins, 4 over the limit of 63 ps
   note: ldq_pred slow clk clock network macro_clock_buffer_7/A 71.9 ps
   note: ldq_pred slow clk clock network macro_clock_buffer_6/A 71.8 ps

Each memory's clock buffer hangs on the tree net that brings its clock pin nearest the registers' mean arrival, and in run 17 two of them hung on one leaf net, whose other pins then reached 72 ps at SS after routing.
The choice now measures, in order of their estimated arrival, the candidate nets whose pins stay within 45 ps on the placement's estimate with the buffer on them, and takes the best of the first six such nets.
A first try of run 18 measured only the six nets of best arrival, as before, and two buffers still went to leaf nets of 61 and 73 ps on the estimate.
In run 18 every memory's clock buffer hangs on an upper-level net of 35 to 42 ps on the estimate, 6 to 14 ps from the registers' mean arrival.

The predictor's tree and the top's hold buffers
-----------------------------------------------

With the spares in, the predictor's tree took an eighth level (546 leaf buffers against 457 in release 1.1), and its insertion delay at SS rose from 245 to 283 ps (runs 17 and 18).
The top's tree keeps each partition's registers on its own registers' mean, so its own insertion delay grew with the predictor's, and its early and late derates over the longer tree asked for deeper hold padding at the same port registers.
Top run 48 took 2,800 hold buffers at the tree stage for 1,505 ends, against 1,780 for 1,475 in run 46, and ended at 7.22% of cell area, against under 7%:

.. code-block:: text

   FAIL ldq_top hold-buffer area 7.22% (3651 buffers, 310.5 of 4299.6 um2), limit under 7%

The predictor's tree now fills its sink clusters up to 16 (``clock_sink_cluster_size``), which keeps seven levels at 231 to 247 ps at the tree stage.
On predictor run 19 the top's hold buffers came back to 5.11% (top run 49), and the predictor's setup slack rose to +36.2 ps on the flow's extraction (+0.6 ps in run 18), but one memory clock buffer, beside u_ssit7, found no net within the 45 ps bound and reached 71.4 ps at SS.
Tree-stage trials on run 19's placement with a reach of 130 um for the BUFx12f (106.5 ps on the estimate for u_ssit7's buffer) and with a bound of 50 ps (60 ps from the mean) did not serve.
With BUFx8 as the memories' clock buffer every one of them hung on an upper-level net within the bound, at 19 to 34 ps from the registers' mean arrival (run 20), but the route left one short on M2:

.. code-block:: text

   violation type: Short
           srcs: net:net24752 net:net69856
           bbox = (53.2390, 133.3710) - (53.5190, 133.3890) on Layer M2
   [WARNING DRT-9910] 1 violations are left after 11 rounds; this call does not close the route.

The route stage now routes the nets that its check names again, with their wires destroyed, and the short came back between two other nets there, so run 20 was not taken and the BUFx8 setting was withdrawn.
Run 19 stands: its one memory clock buffer input at 71.4 ps at SS is over the project's 63 ps bound and over the revision's 70 ps, and it stays open in signoff/pending after the three attempts above (a slew bound on the choice, seven levels, a smaller buffer).

=========  ==========================================  ===========  ============  ===========  ============
Run        Change                                      Tree levels  Insertion at  Clock net    Top's hold
                                                                    SS (mean)     at SS        buffers
=========  ==========================================  ===========  ============  ===========  ============
pred 16    release 1.1, no spares                      7            245 ps        59.5 ps      4.26% (46)
pred 17    spares                                      8            283 ps        71.9 ps      5.28% (47)
pred 18    memory clocks within 45 ps                  8            283 ps        58.9 ps      7.22% (48)
pred 19    clusters of up to 16 sinks                  7            252 ps        71.4 ps      5.11% (49)
pred 20    memory clocks on BUFx8                      7            252 ps        short on M2  not laid
pred 25    run 19 with a repeater on u_ssit7's clock   7            252 ps        58.9 ps      5.35% (52)
=========  ==========================================  ===========  ============  ===========  ============

Predictor run 25 closes the clock rule with run 19's routed design and one repeater (``runs/memory_clock_repeater.rst``).

The revision of predictor run 18 left 121 nets over the revision's 70 ps after its repair on extracted wires, with +0.6 ps of setup slack at the base to trade, and its mending had not ended after 45 minutes; on run 19 it left 2.

Revisions and the fix
---------------------

The extended-lifetime revision was made again on the new base: bank 1.28% touched (700 buffers added), predictor 0.40% (278), top 1.05% (302 added, 2 resized), with no clock-tree cell changed at any level.
The predictor's revision left one full adder's sum net over 70 ps on the open extraction (75.4 ps at load_slew89373/A), and sign-off also reads the frozen memory clock pin at 77.4 ps there; the top's revision left one pin at 70.06 ps in sign-off, which its own check read under the limit.

The metal-only fix on predictor run 19 changed the 15 nets of the Specification's table onto eight spares of spare_training0.
Its router run held the other 70,292 nets (1.74 million shapes) as special wiring, routed the 15 with no violation, and the splice's comparison with the base DEF found no other line changed.
Sign-off's frozen check reads 0 cells added, removed, resized or moved and the base layers unchanged, and its goal holds nets_rerouted at 15.
The masks that change are M1 to M5 and V1 to V4; M1 and V1 change only under the new vias to the spares' pins.

.. image:: ldq_pred_metal_fix.png
   :width: 500px
   :alt: the metal-only fix on predictor run 19: added wires (yellow) and vias (white) over the dimmed layout, with the eight used spares (cyan) and the unused ones (magenta)

Sign-off
--------

Each configuration had one whole ``signoff run`` with ``--record`` in this checkout, on predictor run 19 and top run 49; the lines are in ``runs/signoff_excerpts.rst``.
These first runs are kept as they were; the release's own runs, on predictor run 25 and top run 52 from a clean checkout, are in the README (Release 1.2) and ``runs/memory_clock_repeater.rst``.

==============  ===============================================  ======================
Configuration   Verdict                                          Setup / hold (ps)
==============  ===============================================  ======================
ldq_bank        PASS (28 checks)                                 +58.8 / +10.7
ldq_bank_eco    PASS (29 checks)                                 +55.2 / +9.7
ldq_pred        PASS (28 checks)                                 +46.4 / +6.4
ldq_pred_eco    FAIL on electrical (3 pins over 70 ps), pending  +17.6 / +0.8
ldq_pred_metal  PASS (29 checks)                                 +45.5 / +6.4
ldq_top         PASS (29 checks)                                 +14.4 / +8.1
ldq_top_eco     FAIL on electrical (1 pin), levels open          +11.3 / +3.1
ldq_top_metal   PASS (30 checks)                                 +14.4 / +8.1
==============  ===============================================  ======================

Flat timing passes on all three hierarchies: base +8.6 ps setup and +8.2 ps hold at FF, revision +4.0 and +3.6 ps, fix +8.5 and +8.2 ps.
Not run: a clean-checkout ``make signoff`` and the ``--release`` runs.
