Function checks
===============

These are the sign-off command's function checks on the RTL, run with ``--only`` while the layout is not routed.

Testbench
---------

``signoff run signoff/LEVEL.toml --only lock,design,bench`` at commit fc5ca15 (ldq_top) and b6e744b (ldq_bank, ldq_pred, through the top's bench with the partitions tested where they stand):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        14 of 14 items passed, 60 s
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6

The partitions' first runs failed to build the bench, because each partition's configuration names only its own macro model and the top's bench needs the other one too.
The other partition's model was added to each bench file list, and both then passed with the same figures.

Coverage
--------

At commit d71e4f8 ``--only coverage,mutants`` at ldq_top gave 99.3% of lines and 98.5% of branches, against 90% for both.
Coverage was not run again after 5ef4ccb, which splits one training write into two branches.

Mutants
-------

The same run stopped at the mutant check's baseline: eight of the ten runs failed on the RTL as Yosys reads it, each on a missing wait tag.

.. code-block:: text

   error run: with no mutant on, run test=workload,seed=1 of ldq_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL test=workload seed=1 cycle 1070: dsp_wait: cycle 1070 slot 0 expected valid 1 rob 07d, got valid 0 rob 000

The training's row merge wrote a half with an indexed part-select (``row[half*16 +: 16]``).
The flattened form turns it into a select with a negative base, which the simulator reads as zero in the upper half (its build log warns SELRANGE on those lines), so every training write to an upper-half SSIT entry stored nothing.
The synthesized netlist behaves like the RTL, and the new RTL is proved equal to it.
Commit 5ef4ccb writes each half by a fixed range under the same conditions, and the baseline then passes.

The mutant check itself then failed its bars (27 minutes, 4 threads):

==========================  ========  ======  ======
Draw                        Caught    Needed  Share
==========================  ========  ======  ======
30 over all modules         18        26      60%
20 more in control logic    12        14      60%
==========================  ========  ======  ======

The survivors sit in single replicated entries that the ten short runs do not reach: one bank entry's retire, squash or byte-overlap term, pairs of the age matrix, the wrap compare of one entry, single LFST set enables, one entry's load clock-gate enable, one distribution register's mask bit, and the training's same-row read.
They need directed tests, and the miss stands in ``signoff/pending``.
