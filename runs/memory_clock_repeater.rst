The predictor's far memory clock and the revisions' last slew misses
=====================================================================

Release 1.2's first sign-off runs left three items open (``signoff/pending`` at commit 526a802): the predictor's clock-network pin macro_clock_buffer_7/A at 71.4 ps at SS against the project's 63 ps (predictor run 19), the predictor revision's electrical check (that pin at 77.35 ps and a full adder's sum net at 75.44 ps against 70 ps), and the top revision's electrical check (load_slew75192/A at 70.06 ps).
This record covers the fourth attempt at the clock pin and the revision's new mends.

The far memory clock (predictor runs 21 to 25)
----------------------------------------------

The memory u_ssit7 sits in the south macro row, and no tree net has a driver within reach of its clock pin: its clock buffer stands at the pin and hangs on the leaf net clknet_leaf_23_clk, whose driver is 87 um to the north.
Read on run 19's routed wires at SS, that leaf net drives thirteen clock gates near its driver at 56 to 60 ps and the far buffer's input at 71.4 ps, and the memory was clocked at 232.9 ps, 19 ps before the registers' mean arrival of 252.3 ps.

.. code-block:: text

   net clknet_leaf_23_clk driver clkbuf_leaf_23_clk BUFx12f_ASAP7_75t_L
     clkbuf_leaf_23_clk/Y           slew   55.5 arr  174.3
     u_lfst.g_entry[130].u_gate.u_icg/CLK  slew   59.9 arr  183.0
     macro_clock_buffer_7/A         slew   71.4 arr  190.7   (87 um south of the driver)
   net macro_clock_7 driver macro_clock_buffer_7
     u_ssit7.u_macro/clk            slew   26.6 arr  232.9

=======  ===================================================  ============================  ==============================
Run      Change                                               Worst clock-network pin       Result
                                                              at SS (flow's extraction)
=======  ===================================================  ============================  ==============================
pred 21  the buffer moved halfway to the leaf driver at the   60.3 ps (memory clock pin)     routed setup +10.7 ps against
         tree stage, before the tree stage's repairs                                         +36.2; the revision's repair
                                                                                             left 83 nets over 70 ps
pred 22  the same move after the tree stage's repairs         59.3 ps (memory clock pin)     routed setup +22.2 ps, hold
                                                                                             +2.7 ps; the memory side's
                                                                                             input setup times up to 55 ps
                                                                                             longer, and the top laid on it
                                                                                             (run 51) left 55 pins over
                                                                                             90 ps at SS in sign-off
pred 23  run 19's routed design, the buffer moved halfway     63.4 ps (memory clock pin)     over the bound
         before the fill, its two nets routed again
pred 24  as run 23, 60% of the way, its own net at double     70.8 ps (memory clock pin)     over the bound
         width and spacing
pred 25  run 19's routed design, a repeater of the buffer's   58.9 ps (repeater input)       taken: setup +36.2 ps and hold
         kind halfway along its input's run, the leaf net                                    +6.9 ps as in run 19, the
         routed again                                                                        memory at 251.3 ps
=======  ===================================================  ============================  ==============================

Runs 21 and 22 show that any change at the tree stage sends the repairs that follow on another course: the routed slacks and the predictor's timing views moved by tens of ps, and the top laid on run 22's views left 55 pins over their limit.
Runs 23 and 24 show why the buffer belongs at the memory: the memory's clock pin holds 25 fF, so the buffer's own wire to it must stay short, and a double-width wire did not help on the extraction's M5.
Run 25 leaves run 19's routed design as it was and adds, in the finish stage before the fill, one BUFx12f repeater halfway between the leaf driver and the memory's buffer, with the leaf net routed again and every other cell on its site (``repeat_far_macro_clocks`` in the flow's procedures, for a memory clock buffer whose input reads over 55 ps at SS once routed):

.. code-block:: text

   macro_clock_buffer_7 input 71.4 ps at the slow corner
   macro_clock_buffer_7 repeated by macro_clock_repeater_7: inputs 58.9 and 20.9 ps, memory clock pin 25.6 ps at the slow corner, arrival 251.3 ps
   PASS ldq_pred slow clk: clock-network transition 58.9 ps at worst over 5832 pins, 0 over the limit of 63 ps
   PASS ldq_pred slow clk: insertion delay 252.0 ps mean (242.1 to 264.6) over 4945 clock pins, skew 22.5 ps, widest 12.6 ps from the mean, limit 30.0 ps

The repeater's delay also brings u_ssit7 to 1 ps from the registers' mean arrival.
Run 25's output arcs and hold constraints equal run 19's; only the setup times of the dispatch pins into u_ssit7's write port changed (up to 16 ps shorter).

The revisions' last slew misses
-------------------------------

The revision mends, one by one, the nets that its repair rounds leave over the slew limit. Two causes were left:

- A full adder's sum output (FAx1, RVT) rises by about 30 ps per fF at SS, so no route or buffer behind it came under 70 ps (75.4 ps, predictor run 19). The mend now also tries the driver in the SLVT flavor, whose outline and pins are the same (about 20 ps per fF), and a buffer with a 0.54 fF input beside the driver.
- The open extraction, which is sign-off's, read load_slew75192/A at 69.99 ps and sign-off at 70.06 ps (top run 49). Nets with a pin within the open margin (2%) under the limit are now mended too.

A try that speeds up a gate ahead of a hold end that the repair had padded to the margin exactly was taken back for a few hundredths of a ps (predictor run 22), so a try may leave the worst hold 0.1 ps under the margin.

On predictor run 25 the revision mended its two nets by the SLVT flavor:

.. code-block:: text

   _36807_, _75090_ made FAx1_ASAP7_75t_SL: slew 57.6 ps for 59.5, 2 pins over, setup 2.8 ps, hold 8.0 ps, kept
   _36919_, _75156_ made FAx1_ASAP7_75t_SL: slew 54.4 ps for 59.5, 0 pins over, setup 2.8 ps, hold 8.0 ps, kept
   PASS ldq_pred instances touched 0.40% (276 of 69219; added 274, removed 0, resized 2, moved 0), limit 4.0%
   PASS ldq_pred clock tree: 0 of 887 cells changed
   PASS ldq_pred open extraction: 0 pins on 0 nets over their slew limit

Sign-off
--------

One ``make signoff`` in a clean checkout of commit 5708050 with an empty build folder rebuilt every level; the predictor's tree stage came out as run 19's (worst slack +2.5 ps, 66,992 cells), its finish stage added the repeater as in run 25, and the top as run 52.
Whole sign-off runs (``--record``), with the project's checks:

.. code-block:: text

   SIGNOFF PASS ldq_pred: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS ldq_pred slow clk: clock-network transition 58.9 ps at worst over 5832 pins, 0 over the limit of 63 ps
   SIGNOFF PASS ldq_pred_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   electrical slew/func/SS (ldq_pred_eco): 0 pins over; worst rebuffer6117/A 0.06642 ns (at most 0.07)
   SIGNOFF PASS ldq_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   electrical slew/func/SS (ldq_top_eco): 0 pins over; worst load_slew74960/A 0.06852 ns (at most 0.07)

The lock check had nothing to compare in the clean checkout, which has no copy of the lock beside it.
The predictor revision's setup and hold slacks are +18.0 and +0.8 ps at sign-off (+17.6 and +0.8 ps on run 19), the top revision's +24.9 and +3.0 ps.
The ``--release`` runs of all eight configurations in the same checkout then passed, ldq_pred_eco with 29 checks and ldq_top_eco with 30, each with its record check against the figures just recorded (``runs/signoff_excerpts.rst``).
