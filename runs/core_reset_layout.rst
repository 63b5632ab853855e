The core-reset fix in layout (top run 53)
=========================================

Two faults in the top's handling of rst_n were mended in the RTL (commit f8a79a4).
dsp_ready was still high in cycle *a+3* of a core reset, while the group presented then was dropped, and a core reset alone moved the clock crossing's acknowledge, so that the clk side reloaded the snapshot 25 ps before a pclk copy of it.
The testbench checks for both, and their failing runs on the old RTL, are in ``runs/function.rst``.
The change is in ldq_top.sv and ldq_apb_core.sv alone, so the partitions keep bank layout run 13 and predictor run 25, rebuilt from the same scripts, and the top was laid out again as run 53.
No script of an earlier ECO or metal change became unneeded: the revision and the metal-only fix are made again on the new base by the same make targets.

Synthesis of the new top gave 11,053 cells and 4,476 registers, with 27.9 ps of estimated slack.

The setup miss left by routing
------------------------------

Run 53's route stage ended with one endpoint short, u_pred/dsp_pc[234] at -11.3 ps, which the repair after routing could not move (RSZ-0062).
The register d1_pc[234] sits at (423.0, 187.9) um, 5 um above the predictor pin that it drives, but the inverter behind its QN output was placed at (386.6, 178.7) um, 37 um to the west, and six buffers carried the signal out to it and back:

.. code-block:: text

   d1_pc[234]$_DFF_P_/QN     424.3 188.1   arrival 524.7
   load_slew94704/A          402.7 188.3           552.8
   load_slew94790/A          395.6 188.6           575.0
   _11899_/A                 386.9 178.9           595.9
   load_slew94651/Y          383.8 184.3           669.5
   u_pred/dsp_pc[234]        424.5 183.0           675.4   slack -11.3 ps

The finish stage now straightens such a path before the fill: it takes the single-load buffers off every path still short after routing, moves each single-input cell on it to the middle of its driver and load with every other cell held on its site, and routes the touched nets again (``straighten_setup_misses`` in the finish stage).
Here it removed the six buffers and moved the inverter, which the strip's full rows placed 26.3 um from the middle.

=========================  ===========================  ===========================
Figure                     After routing                After the finish stage
=========================  ===========================  ===========================
u_pred/dsp_pc[234]         -11.3 ps                     +87.3 ps
Setup, hold (flow)         -11.3 ps, +8.1 ps            +38.3 ps, +8.4 ps
Cells                      28,386                       28,380
=========================  ===========================  ===========================

A partial sign-off run (slack and electrical) on this layout passed at +35.7 ps setup and +8.5 ps hold.
The hold buffers take 5.98% of the top's cell area (``make checks-targets-ldq_top``) against 5.35% on run 52.
Levels with no setup miss after routing pass the stage unchanged.

The revision on run 53
----------------------

The revision's first repair on run 53 mended 15 nets and left two port wires over 70 ps by the open extraction:

.. code-block:: text

   dsp_wait_rob[24]                       70.00   83.55  -13.55 (VIOLATED)
   input69772/A                           70.00   70.70   -0.70 (VIOLATED)

input69772 is the input buffer of scan_in[12], whose pin is at the die's south-east corner under the predictor.
No row lies near that pin, so the buffer sits in the channel at x = 390.9 um and the port drives 100 um of M6 along the die edge; moving the buffer to the pin, the one mend tried for an input port, ended 102 um away.
The output buffer of dsp_wait_rob[24] stands at (387.1, 181.4) um, and its route to the pin at (412.2, 197.6) um goes down to y = 162 um through the channel mouth and back up on M7.
The repair's lists did not see that pin at all, because the open extraction's report names a top-level port without an instance.

==========================================  ====================================================================
Attempt                                     Result
==========================================  ====================================================================
first repair (commit f0c5702)               15 nets mended; 2 pins over 70 ps, on dsp_wait_rob[24] and
                                            scan_in[12]
an input port's wire routed again at        scan_in[12] kept at 54.9 ps; dsp_wait_rob[24] still unseen,
double width and spacing on M4 to M7        1 pin over
a port found by its name in the lists       dsp_wait_rob[24] found; a shorter route (8 pins over), BUFx6f SL
                                            (6 pins over) and BUFx5 SL (5 pins over) were each undone, since
                                            the new routes pushed neighbours over the limit (89.5 and 81.9 ps
                                            in a trial), and the first split try stopped the run, because an
                                            output port's net has no load pin for the buffer
the wide rule also for an output port's     dsp_wait_rob[24] kept at 59.3 ps; 18 nets mended, 0 pins over by
wire, no split try there (commit 67ecd97)   the open extraction, 1.13% of the instances touched, 0 of 292
                                            clock-tree cells changed, flow setup +11.0 ps and hold +3.4 ps
==========================================  ====================================================================

Sign-off
--------

The clean checkout's ``make signoff`` of commit 67ecd97 (2026-12-26, exit 0) signed off every configuration, the partitions' with the same figures as in release 1.2, and the top's as follows; the ``--release`` runs of all eight configurations pass, as ``runs/signoff_excerpts.rst`` shows.

==============  ==============  ==============  ======================================================
Configuration   Setup (SS)      Hold (FF)       Worst data-net transition at SS
==============  ==============  ==============  ======================================================
ldq_top         +35.7 ps        +8.5 ps         87.2 ps at load_slew76300/A, against 90 ps
ldq_top_eco     +13.2 ps        +3.7 ps         68.7 ps at u_pred/dsp_lqid[5], against 70 ps
ldq_top_metal   +35.7 ps        +8.5 ps         as ldq_top
==============  ==============  ==============  ======================================================

Flat timing of the hierarchies gave +36.2 / +8.2 ps for the base, +2.1 / +3.4 ps for the revision and +36.2 / +8.2 ps with the fixed predictor.
The top's clock arrives within 21.0 ps of the mean at SS (17.6 ps on run 52), and its clock network's worst pin is 53.6 ps.

Not checked here
----------------

The base top's flow reports a slew pin after routing as a warning and does not fail on it; dsp_wait_rob[24] stands at 83.6 ps in the base, under its 90 ps limit.
The straightening step has acted on one path of one layout only, and its choice of the middle point does not look for free rows.
