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
