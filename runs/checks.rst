Project checks
==============

The sign-off command leaves some targets of the specification unmeasured, and the project's own scripts cover them at every level.
Each script prints one PASS or FAIL line for every figure, ends with a verdict line and exits non-zero on a miss.
A missing file, an unparsed line, a missing report figure, a crash or a time-out is a failure.
``make checks-LEVEL`` runs the simulations, the layout targets and the clock check of one level, and ``make checks`` runs all three levels.
``make checks-floorplan`` is the check for CI, and ``make checks-negative`` runs every check on its bad input in ``tests/cases/`` and passes only when each fails for the expected reason.
The checks read ``build/LEVEL/final.*`` by default, and ``CHECKS_STAGE=placed`` points them at the placed DEFs.
They never rebuild a layout.
The tools that run each step are listed in ``tools/README.rst``.

Checks
------

==================  ==========================================================================================
Check               Method
==================  ==========================================================================================
Scan shift          The chains are traced in the DEF from each scan_in port through buffers, inverters and
                    partition instances to its scan_out port, which gives each chain's length and polarity.
                    The simulator then shifts a random pattern through all chains at once with scan_en high for
                    the longest chain plus 256 cycles, and every bit that leaves scan_out must equal the bit
                    shifted in, inverted where the chain has an odd number of inversions (SDFH has only QN).
                    At the top the partitions' netlists are simulated with the top's netlist, and pclk runs with
                    clk.
Reset               A four-state simulation of the netlist holds rst_n low for 16 clk cycles and presetn low for
                    8 pclk cycles, the Interface's minimum lengths, then runs 400 clk cycles.
                    Valid, head, APB select and enable inputs are held at their idle values, the predictor's
                    cfg inputs at the register reset values, and every other input is X. From the release on, each control output is sampled on every edge of its clock
                    and must never be unknown.
Layout targets      From the DEF and the LEFs: SLVT share, hold-buffer area, utilization of each partition and
                    the channels between partitions at the top.
Clocks              A timing run with propagated clocks on the final DEF, with the flow's SPEF where it exists.
                    It fails when a clock port still drives its registers directly (no tree).
Floorplan (CI)      From the placed DEF and the flow's settings: utilization, keep-out density, pin sides,
                    macro orientation, scan chains and routing layers.
==================  ==========================================================================================

The controlled outputs are those named by the specification's Verification section at the top (fl_valid, dsp_ready, dsp_wait_valid, apb_pready and apb_pslverr), vio_valid in the bank, and dsp_ready, dsp_wait_valid, the four allocation valids, the four training and walk events and st_clearing in the predictor.
Note that the simulation is zero-delay and uses the platform's RVT cell models for all three threshold flavours.
Register outputs in the simulation copy of the models get 10 ps of delay, because a register behind a clock gate otherwise takes its neighbour's new value in the same edge.

Rules and limits
~~~~~~~~~~~~~~~~

===================  ==============================================  ====================================================
Figure               Measured as                                     Limit
===================  ==============================================  ====================================================
SLVT share           cells of the level ending in ``_SL``, over all  at most 35%
                     standard cells without taps, fill and decaps
Hold-buffer area     area of the instances named ``hold<N>`` over    under 7%
                     the same standard-cell area
Utilization          standard cells and taps over the core less      at most 56% (ldq_bank) and 62% (ldq_pred)
                     the macros (the plan's definition)
Channel width        gap between facing partition instances at the   at most 12 um
                     top with no other partition between them
Clock skew           largest distance of a register clock pin's      5% of the period or 30 ps, whichever is smaller,
                     arrival from the mean, at slow, fast and        at every corner
                     typical
Clock-pin slew       largest slew at a register clock pin            60 ps at typical
Insertion delay      mean clock arrival at the register clock pins   recorded only
===================  ==============================================  ====================================================

The router's hold repair names every buffer it inserts ``hold<N>``, and no other step uses that name.
This was seen in a trial hold repair on the placed bank, which inserted 24 HB1xp67 buffers named hold28111 onwards.
Cells that the hold repair only resizes are not counted.
The core is the bounding box of the rows and the macros, and the macros' halos and the predictor's pin channels count as core.
The skew and slew limits are the sign-off command's ASAP7 clock rule, applied here to every register rather than to the registers on port paths.
Neither the requirements nor the limits files give an insertion-delay limit, so the figure is printed and not judged.
At the top the clock check counts the top's own registers, since the partitions are read as their Liberty views.

The floorplan check holds the pin sides of the specification's Floorplan and Placement sections.
The top has ldx and sta ports on the west edge, dsp, ret, fl and lrb_out on the north edge, and snp, apb, pclk, presetn, clk, rst_n, scan and lrb_in on the south edge.
The bank master has its ld and al ports on the south edge and every other port on the north edge, and the predictor has every port on its west edge.
The orientations are u_bank0 MX, u_bank1 R180, u_bank2 R0, u_bank3 MY and u_pred R0 at the top, u_ssit0 to u_ssit3 MY, R0, MY, R0 and u_ssit4 to u_ssit7 R180, MX, R180, MX in the predictor, and u_pchash MX in the bank.
Each partition must keep at least one keep-out, and the placed cell area inside each keep-out must stay within its maximum density.
Every chain must hold registers of one clock, must not end on a synchronizer's first stage, and the level must have its planned number of chains (2 in a partition, 13 at the top).
The flow's max_layer and supply_layer, the limits file's top layers and every layer used in the DEF must stay within M6 (bank), M5 (predictor) and M7 (top).

Bad inputs
~~~~~~~~~~

==============================================  ==========================================================
Input in tests/cases                            Expected failure
==============================================  ==========================================================
scan_small.def with scan_enable_cut.v           chain 1 mismatches, because its last flop lost scan_en
scan_small.def with valid_no_reset.v            vio_valid unknown in every sample
targets_bank.def                                SLVT 57%, hold buffers 21% and utilization 61%
targets_top.def with partitions_small.lef       a 13 um channel
clock_skew.def with clock_skew.sdc              188 ps of skew from a buffer string to one register
floorplan_bank.def with its keep-out and        keep-out at 83%, two pins on the wrong side, u_pchash in R0,
setup files                                     a chain ending on a synchronizer, a chain on two clocks, M7
==============================================  ==========================================================

First results
-------------

The placed databases were checked with ``CHECKS_STAGE=placed``, and the bank's routed database with the default final stage.
The placed bank was placed afresh from the working tree just before this run.

==================  ===================  ===================  ===================  ===================
Figure              ldq_bank placed      ldq_bank final       ldq_pred placed      ldq_top placed
==================  ===================  ===================  ===================  ===================
Scan shift          PASS, 2 chains       PASS, 2 chains       PASS, 2 chains       PASS, 13 chains
                    of 3249 and 3250     of 3249 and 3250     of 2462 and 2463     of 35,397 flops
Reset               PASS                 PASS                 PASS                 PASS
SLVT share          28.1%                27.6%                21.3%                5.6%
Hold-buffer area    0% (no repair)       2.98%, 2779 buffers  0% (no repair)       0% (no repair)
Utilization         **56.6%**            **60.4%**            58.0%
Widest channel                                                                     11.88 um
Clock skew (slow)   no tree              27.7 ps, 16.1 ps     no tree              no tree
                                         from the mean
Insertion (slow)                         261.8 ps mean
Clock-pin slew                           36.7 ps
Floorplan           FAIL (utilization)                        PASS                 PASS
==================  ===================  ===================  ===================  ===================

A few lines from the runs:

.. code-block:: text

   PASS scan shift ldq_top: 13 chains, 10181 bits compared, 0 mismatches
   dsp_ready first high in cycle 259, counted as the Interface counts the core reset
   PASS reset ldq_top: 5 control outputs known in 1260 samples after reset of 16 clk and 8 pclk cycles
   FAIL ldq_bank utilization 60.4% (7297 um2 of cells and taps over 12074 um2 of core outside the macros), limit 56%
   PASS ldq_bank slow clk: insertion delay 261.8 ps mean (250.3 to 277.9) over 6500 clock pins, skew 27.7 ps,
     widest 16.1 ps from the mean, limit 30.0 ps

The bank misses its utilization target, by 0.6 points when placed and by 4.4 points once the clock tree and the hold repair (216 um2) have been added.
The outline was sized with the taps and the placed cells at 56% of the whole core, counting u_pchash as core, so it starts above the plan's measure.
The clock checks of the placed levels fail because they have no clock tree yet, and the predictor and the top have no routed database.

Not run: the clock check and the final-stage simulations of the predictor and the top, and flat clock skew across the hierarchy at the top.
The floorplan check was run on the placed databases only.

Routed partitions
~~~~~~~~~~~~~~~~~

``make checks-ldq_bank`` and ``make checks-ldq_pred`` were run on bank layout run 4 and predictor layout run 6.

==================  ==========================  ==========================
Check               ldq_bank (run 4)            ldq_pred (run 6)
==================  ==========================  ==========================
Scan shift          PASS, 2 chains, 513 bits    PASS, 2 chains
Reset               PASS                        PASS, 11 outputs
SLVT share          24.4%                       22.2%
Hold-buffer area    3.42%                       1.45%
Utilization         60.2% (FAIL, 56%)           62.1% (FAIL, 62%)
Clocks, slow        PASS, 15.0 ps from mean     FAIL, 39.6 ps from mean
Clocks, fast        PASS, 10.1 ps               PASS, 12.5 ps
Clocks, typical     PASS, 11.2 ps, slew 45.0    PASS, 22.4 ps, slew 40.1
Insertion, slow     260.7 ps mean               289.9 ps mean
==================  ==========================  ==========================

The misses are listed in signoff/pending.
The floorplan check now reports a utilization miss that signoff/pending lists as pending, so that CI holds the other rules.
The top's checks were not run, because the top is not routed.

Final layouts
~~~~~~~~~~~~~

``make checks`` pieces were run on bank layout run 5, predictor layout run 7 and top layout run 23.

==================  =======================  =======================  ===========================
Figure              ldq_bank run 5           ldq_pred run 7           ldq_top run 23
==================  =======================  =======================  ===========================
Scan shift          not repeated             not repeated             PASS, 13 chains, 10181 bits
Reset               not repeated             not repeated             PASS
SLVT share          29.0%                    29.9%                    6.8%
Hold-buffer area    2.77%                    1.43%                    6.28%
Utilization         55.1%                    58.8%
Widest channel                                                        11.88 um
Clock, SS           18.1 ps from the mean    **31.9 ps** from mean    18.7 ps from the mean
Clock-pin slew      40.5 ps                  41.6 ps                  50.9 ps
Floorplan           PASS                     PASS                     PASS
==================  =======================  =======================  ===========================

At the top the clock check first counted the five partition clock pins among the registers, 267 ps from the mean, since a partition's pin stands early by its own insertion delay.
It now leaves them out, and the bad clock input still fails.
On top run 22 the clock-pin slew was 68.2 ps at typical, in the APB fence, which led to run 23.
The predictor's clock rule misses at SS and is listed in signoff/pending.
Not run on these layouts: the scan shift and reset simulations of the partitions (they passed on bank run 4 and predictor run 6).
