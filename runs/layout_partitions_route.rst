First routed partitions
=======================

The bank and the predictor were taken through clock tree synthesis, global and detailed routing, fill and the GDS merge for the first time.
The tree is built from LVT buffers on M5 wires, timing is repaired at the slow and fast corners after the tree and after global routing, and the router's repair on extracted wires follows detailed routing.

Memory clocks
-------------

In the first predictor run each SSIT macro's clock pin was joined, after the tree, to the nearest last-level net as a plain load.
The memories 45 um from their driver were then clocked 150 ps after the registers at the fast corner, and hold repair at global route added 2,050 buffers on paths that were also late:

.. code-block:: text

   321.38  321.38   clock network delay (propagated)       u_ssit1.u_macro/clk, fast corner
    50.00  357.17   library hold time
   -60.88   slack (VIOLATED)                               u_ctrl.load_pchash[7] to u_ssit1.u_macro/addr_in[3]

Each memory now gets a buffer of its own beside the nearest last-level buffer, fed from the same net.
Hold at global route went from -60.9 ps to +3.9 ps with no added chains.

Predictor congestion
--------------------

With the stock 25% reserve the global route of the predictor detoured nets over the memories' pin edges by up to 300 um (one load net of 70 fF), while every gcell edge still had free tracks.
A 10% reserve halved the worst global-route miss (-294.7 to -153.0 ps).
The detailed route then stopped with two shorts on M5 at the south-west corner of the north memory row, where the router reported more nets than tracks, and the extraction refused the layout.
The pin channels between facing memories were 5 um, for 146 pins, and the rows came 1.08 um from the memories.
With 6 um channels and a 2.16 um halo the route closed with no violation.

Results
-------

Slow-corner setup and fast-corner hold, from the flow's own extraction.

========  ==========  ======================  ====================  ===========  ===========
Level     Stage       Setup WNS / TNS (ps)    Hold WNS (ps)         Router DRC   Cells
========  ==========  ======================  ====================  ===========  ===========
bank      placed      +54.1 / 0               +22.9 (slow)
bank      routed      +44.4 / 0               +10.9                 0            55,578
pred      placed      +22.7 / 0               +21.9 (slow)
pred      global      -183.9 / -7,042         +9.0
pred      routed      -45.9 / -4,103          +9.2                  0            68,920
========  ==========  ======================  ====================  ===========  ===========

The predictor misses on paths from the dispatch inputs (120 ps budget) through the LFST bypass to the SSIT macros' address and write pins, whose wires lengthen by 30 to 40 fF after routing.
The repair on extracted wires reached +1.5 ps in one round of the earlier run, but that round left 402 pins over their slew or load limits, and later rounds were undone.
The miss is listed in signoff/pending.

The first whole sign-off run of the bank failed on the mutant bar, on the netlist's names (a buffer and a net both called macro_clock_0, which stopped the netlist reader), on two ports whose buffers the repair had bypassed, on static IR drop (1.60% of VDD against the bank's 1.5% share, at u_pchash) and on pending rows that no longer failed.
Port nets are now kept from the repairs, and the bank's M6 straps are 5.4 um apart instead of 10.8 um.
Timing passed there: setup slack +57.4 ps and hold slack +10.3 ps over both modes and corners.

The second whole run of the bank (layout run 4, with the port nets kept, the M6 straps at 5.4 um and the RTL's pointer-age fix) gave SIGNOFF PASS:

.. code-block:: text

   PASS  ir           2 of 2 items passed       VDD over its 14 pin shapes on M6
   PASS  mutants      2 of 2 items passed       all: 96.7% by the design's own bench alone
   figures: setup_slack_ns=0.045674 hold_slack_ns=0.01066 power_mw=22.695 cell_area_um2=7234.2
   SIGNOFF PASS ldq_bank: 27 passed

=====================  ==========================  ==========================
Bank sign-off          First run (layout run 3)    Second run (layout run 4)
=====================  ==========================  ==========================
Verdict                FAIL                        PASS
Setup slack            +57.4 ps                    +45.7 ps
Hold slack             +10.3 ps                    +10.7 ps
IR drop, VDD           1.60%                       within 1.5%
Port buffers           2 ports without             all ports
Mutants caught         12 of 30                    29 of 30
=====================  ==========================  ==========================

The predictor's first run was made before the testbench's last directed runs and its reset fix, and failed its bench, gate-level and mutant checks on the older testbench.
Its second whole run, on the same layout with the current testbench, is SIGNOFF OPEN: 25 checks pass, among them bench, gatesim, mutants, coverage, drc, lvs and ir, and only slack (-46.7 ps) and electrical (193 slew pins) stay open, as listed in signoff/pending.
The project's checks on the routed partitions pass the scan shift, reset, SLVT, hold-buffer and typical clock-slew rules, and miss the utilization of both partitions (bank 60.2%, predictor 62.1%) and, at SS, the predictor's 30 ps clock rule (39.6 ps).
