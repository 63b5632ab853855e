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

Directed runs
~~~~~~~~~~~~~

Two runs were added at commit b09a781 for the survivors of the first mutant run, which sat in single replicated entries that the ten random runs do not reach.
Both are checked by the reference model in every cycle, and each case also checks the number of flushes or new sets it needs.

==================  ======  ==========================================================================
Run                 Cycles  What it reaches
==================  ======  ==========================================================================
test=entries        14,861  Every entry of every bank checked on its own. Stores check a full queue
                            youngest first, so each bank's oldest hit is seen once for every entry,
                            from five oldest entries (0, 28, 53, 14, 42). Each entry is written from
                            each load port with a one-byte mask and a forwarding store, and is checked
                            with disjoint bytes, a store older than the forwarding store, and the
                            forwarding store itself. Snoops then find nothing on retired loads and on
                            loads discarded by a squash across the wrap, and a squash from each load
                            in turn keeps the one before it. Two sweeps with the ROB full check loads
                            508 to 511 instructions younger than the store, with the head store's ROB
                            ID bits 2 and 1 in both states for every entry.
test=sets           15,139  All 256 store sets trained, then each set written and read through all six
                            last-store table ports, read after its store retired and after a squash,
                            and each load flushed by its own store so that a training with a
                            dispatch-time set follows. Trainings where both entries have a set, one
                            row with the store in its lower half, and a load bank busy for 10 and 13
                            cycles of the read window.
==================  ======  ==========================================================================

With these the bench has twelve runs, the most it may have.
At b09a781 ``--only lock,design,bench,coverage`` passes at all three levels (build/tbmut/LEVEL_final) with the same figures as before, and the twelve runs took 25.6 s of simulation on a loaded machine (the ten runs took 9.5 s when the machine was idle).

Full banks and a squash
~~~~~~~~~~~~~~~~~~~~~~~

The run test=full_squash fails on the RTL and is not in the bench list:

.. code-block:: text

   BENCH FAIL test=full_squash seed=1 cycle 890: fl: cycle 890 expected flush rob 003 lqid 001 cause 0, got valid 0 rob 005 lqid 002 cause 0

It fills 222 loads (LQ IDs 000 to 0dd, so banks 0 and 1 hold all 56 entries) and squashes one younger instruction that is not a load, with ret_squash_lqid 0de.
That squash discards no load, but banks 0 and 1 lie below the pointer's bank and get sq_entry {1, 0}, entry 55 stepped once across the wrap.
This names the same entry as their oldest load {0, 0} with the other wrap bit, so lq_older reads the oldest load as discarded and clears LQ IDs 000 and 001.
Any squash while a bank holds all LQ_ENTRIES loads does the same, and the Interface allows 4 x LQ_ENTRIES loads in flight.
The other runs present no squash while more than 220 loads are in flight, so the RTL has been checked only up to that depth when squashes occur.

Coverage
--------

``signoff run signoff/LEVEL.toml --only coverage`` before the directed runs (build/tbmut/LEVEL_cov, the ten runs) and after them (build/tbmut/LEVEL_final, twelve runs at b09a781), against 90% for both:

=========  ======================  ======================
Level      Lines before, after     Branches before, after
=========  ======================  ======================
ldq_top    99.07%, 99.74%          98.08%, 99.52%
ldq_bank   100%, 100%              95.65%, 100%
ldq_pred   98.03%, 99.44%          97.14%, 99.05%
=========  ======================  ======================

The directed runs reach the two-store source order in the bank (both stores flag one load, the younger on port 1) and the training cases where the store's set is the smaller and where the store's half 0 is merged into the load's row.
Still uncovered is the saturation of the owed drop count (ldq_pred_ssit_ctrl.sv:452 and 453), which needs more than 16 drops owed at once, while hand-offs are dropped at most one a cycle and read windows time out at most once in 16 cycles.

Mutants
-------

The first mutant run at ldq_top (commit d71e4f8) stopped at the check's baseline: eight of the ten runs failed on the RTL as Yosys reads it, each on a missing wait tag.

.. code-block:: text

   error run: with no mutant on, run test=workload,seed=1 of ldq_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL test=workload seed=1 cycle 1070: dsp_wait: cycle 1070 slot 0 expected valid 1 rob 07d, got valid 0 rob 000

The training's row merge wrote a half with an indexed part-select (``row[half*16 +: 16]``).
The flattened form turns it into a select with a negative base, which the simulator reads as zero in the upper half (its build log warns SELRANGE on those lines), so every training write to an upper-half SSIT entry stored nothing.
The synthesized netlist behaves like the RTL, and the new RTL is proved equal to it.
Commit 5ef4ccb writes each half by a fixed range under the same conditions, and the baseline then passes.

The mutant check then failed its bars at the top, and the partitions, which draw their own mutants in u_bank0 and u_pred, were measured for the first time (build/tbmut/LEVEL_base, the ten runs).
After the directed runs all three levels meet both bars (build/tbmut/LEVEL_after, 4 threads):

=========  ==========  ===============  ===============  ==========
Level      Commit      30 over all      20 in control    Time
                       (26 needed)      (14 needed)
=========  ==========  ===============  ===============  ==========
ldq_top    5433466     18               12               28 min
ldq_top    b09a781     30               19               13 min
ldq_bank   5433466     12               15               7 min
ldq_bank   b09a781     29               19               6 min
ldq_pred   5433466     19               18               7 min
ldq_pred   b09a781     30               20               6 min
=========  ==========  ===============  ===============  ==========

Mutants that a proof showed to change no output (one in each draw at the top, one at the predictor) were replaced and are not counted.
Three survivors are left:

==========  ======================================================  ==========================================================
Level       Place                                                   Why no run catches it
==========  ======================================================  ==========================================================
ldq_top     ldq_pred_ssit_ctrl.sv:148, ``!same_row`` stuck at 1     Redundant. When both rows are the same, the load's read
            in issue_store (control)                                also sets store_issued, and the two reads share one bank,
                                                                    so the term never changes issue_store. The proof did not
                                                                    decide it within its time.
ldq_bank    ldq_bank_age.sv:33, older_than[24][49] stuck at 0       Shows only when entry 49 is the oldest hit and entry 24
                                                                    the next, with no hit between them in age. The age sweeps
                                                                    hit contiguous ranges of the age order.
ldq_bank    ldq_bank.sv:210, entry_ssid_valid[53] stuck at 0 in     Needs a training for a load in entry 53 of u_bank0 that
            select_ssid_valid (control)                             found a set at dispatch. The sets run's flushed loads do
                                                                    not land on that entry.
==========  ======================================================  ==========================================================

With the bars met, the mutant rows in ``signoff/pending`` have nothing failing under them, which the sign-off command reports as a failure until they are removed.
