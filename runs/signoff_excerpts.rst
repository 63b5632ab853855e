Sign-off excerpts
=================

The last lines of the whole runs of this session, as the sign-off command printed them. The figures are in runs/signoff.csv.

ldq_bank
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 239 s
   PASS  electrical   13 of 13 items passed, 492 s
   PASS  slack        36 of 36 items passed, 494 s
   PASS  sdc          22 of 22 items passed, 1510 s
   PASS  drc          3 of 3 items passed, 1550 s
   PASS  ir           2 of 2 items passed, 1591 s
   PASS  mutants      2 of 2 items passed, 1657 s
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=34599 die_area_um2=12837 core_area_um2
   =12308 cell_area_um2=7234.2 wire_length_um=3.8599e+05 power_mw=22.695 period_ns=0.9009 setup_slack_ns=0.045674
    hold_slack_ns=0.01066 timed_endpoints=26386 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS ldq_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

ldq_pred
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 324 s
   OPEN  electrical   7 of 13 items passed, 324 s
   OPEN  slack        35 of 36 items passed, 326 s
   PASS  drc          3 of 3 items passed, 1112 s
   PASS  mutants      2 of 2 items passed, 1249 s
   PASS  ir           2 of 2 items passed, 1335 s
   PASS  sdc          22 of 22 items passed, 1665 s
           fail slew/func/SS: 193 pins over; worst u_ssit2.u_macro/we_in 0.2811 ns (at most 0.09), u_ssit2.u_macro/addr_in[7] 0.2527 ns (at most 0.09) [open: 193 p
           fail slew/func/TT: 120 pins over; worst u_ssit2.u_macro/we_in 0.2667 ns (at most 0.09), u_ssit2.u_macro/addr_in[7] 0.2383 ns (at most 0.09) [open: 193 p
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=43358 die_area_um2=18187 core_area_um2
   =17576 cell_area_um2=9073.3 wire_length_um=6.1633e+05 power_mw=49.732 period_ns=0.9009 setup_slack_ns=-0.04673
   2 hold_slack_ns=0.008946 timed_endpoints=21364 exceptions=1 excepted_endpoints=0
   SIGNOFF OPEN ldq_pred (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, r
   ebuilt, levels, goals, faults, record

ldq_top
-------

.. code-block:: text

   OPEN  drc          0 of 1 items passed, 0 s
   OPEN  lvs          0 of 1 items passed, 0 s
   OPEN  ir           0 of 1 items passed, 0 s
   OPEN  slack        0 of 1 items passed, 0 s
   OPEN  electrical   0 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 571 s
   OPEN  levels       0 of 1 items passed, 0 s
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6 synth_cells=11082
   SIGNOFF FAIL ldq_top (not signed off): 7 passed; failed: sdc, constrained, exceptions; open: gatesim, equiv, r
   tl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
    slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record
