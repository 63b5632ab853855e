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

Core reset and the handshake
----------------------------

Commit f8a79a4 mends two faults of the top that the bench had passed at 41e0824.
dsp_ready was still high in cycle a+3 of a core reset while the group presented in that cycle was dropped, and the reference model, which expected it low only from a+4, let it pass.
The core reset also cleared the handshake's acknowledge without a transfer, so that after the release the clk side reloaded snap_* and cfg_* within a clk period of a pclk edge that copied or changed them, which the sign-off bench cannot see.
The results below were taken at cb0aa93, whose RTL is that of f8a79a4, and with the same testbench on the RTL of 41e0824.

Sign-off bench
~~~~~~~~~~~~~~

The reference model expects dsp_ready low from cycle a+3 of every core reset through the release and the walk after it, and names cycle a+3 when it fails there.
In reset cycles from a+9 on it also expects zero wait tags, since no group from a+3 on can have been accepted.
Of the other outputs that tell a master that a transfer was taken, the load, store, snoop and retire ports have none, and apb_pready is the synchronized presetn itself.
The APB model now requires apb_pready low in pclk cycle b+2 of an APB reset, the first cycle of the synchronized presetn, which it had left unchecked. The RTL has no lag there and passes at both commits.

``make bench-ldq_top`` on the RTL of 41e0824:

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 118 s
           fail run/test=reset_core,seed=1: BENCH FAIL test=reset_core seed=1 cycle 1119: dsp_ready: cycle 1119 high, cycle a+3 of the core reset first sampled low at the end of cycle 1116
           fail run/test=reset_both,seed=3: BENCH FAIL test=reset_both seed=3 cycle 579: dsp_ready: cycle 579 high, cycle a+3 of the core reset first sampled low at the end of cycle 576
           fail run/test=reset_sweep,seed=1: BENCH FAIL test=reset_sweep seed=1 cycle 443: dsp_ready: cycle 443 high, cycle a+3 of the core reset first sampled low at the end of cycle 440
   ERROR coverage     1 of 2 items passed, 123 s

At cb0aa93, in 146 s with 4 threads:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 144 s
   figures: bench_fetch_group_rate=1 bench_mem_ops_per_cycle=6

The twelve runs take 15.2 s of simulation, and coverage is 99.74% of lines and 99.53% of branches.
The testbench of 41e0824 fails the same three runs on the mended RTL, at the same cycles ("dsp_ready: cycle 1119 low with no SSIT write due"), so the model must change with the mend.
``signoff run signoff/ldq_top.toml -j 4 --only mutants`` passes on this testbench and RTL in 641 s, with 30 of 30 mutants caught over all and 19 of 20 in control.
The two further checks were each seen to fail once on a changed copy of the RTL under build/mutdemo:

=============================================  ===============  ==========================================================
Change                                         Run              First failing line
=============================================  ===============  ==========================================================
dsp_wait_valid set to all ones in reset        test=reset_core  dsp_wait: cycle 9 valid ff rob 00000000000000000000, but no
                                                                group was accepted in cycle 3 of the core reset
apb_pready falling one pclk cycle late         test=reset_apb   apb: pclk cycle 76 pready high, cycle b+2 of the APB reset
                                                                first sampled low at the end of cycle 74
=============================================  ===============  ==========================================================

The testbench of 41e0824 passes test=reset_apb on the second copy.

Handshake timing bench
~~~~~~~~~~~~~~~~~~~~~~

``tb/ldq_handshake_tb.sv`` runs ldq_top with the macro models and the kit's cell models, drives no core port, and reads the crossing by hierarchical reference.
It flags every pclk edge that loads copy_* within one clk period (0.9009 ns) after any bit of snap_* changed, and every clk edge that loads cfg_* within one clk period after hold_* changed. A change in the same time step as a load counts.
Each case stops pclk, asserts both resets and restarts pclk at a phase behind a clk rising edge.
rst_n is released after 100 cycles and presetn after 8 pclk cycles, and rst_n is then asserted for exactly 16 cycles at 320 + k cycles after its release.
The phases run from 100 to 9,900 ps in 200 ps steps and k from 0 to 49, which spans a round trip of 4 pclk and 4 clk cycles, so a run has 2,500 cases.
By cycle 320 the walk after the release has toggled STATUS.CLEARING and brought CLEAR_COUNT to 1 in the snapshot, and the core reset clears the counters, so the snapshot after the release differs from the one before.
CLEAR_INTERVAL is written with 1 and 2 in turn every three pclk cycles, so hold_* changes at nearly every pclk transfer. Both values give the 4,096-cycle floor and start no walk.
A run that checked no load of changed data fails.

``make checks-negative-handshake`` applies ``tests/cases/handshake_ack_core_reset.patch``, which resets the acknowledge by rst_n again, to a copy of the RTL in build/handshake/negative and passes only when the bench then fails with both kinds of load flagged.

==============================  =======  =================================================================  ======
Command                         RTL      Result                                                             Time
==============================  =======  =================================================================  ======
make checks-handshake           41e0824  FAIL, 50 copy and 48 settings loads within 0.9009 ns of a change,  14.6 s
                                         in 98 of 2,500 cases, the closest 61 ps and 31 ps after it
make checks-handshake           cb0aa93  PASS, 37,549 copy and 38,455 settings loads, the closest           14.3 s
                                         20.081 ns and 1.802 ns after a change
make checks-negative-handshake  41e0824  FAIL, the patch does not apply, since the fault is there           0 s
make checks-negative-handshake  cb0aa93  PASS, the patched copy fails with the same counts as 41e0824       12.9 s
==============================  =======  =================================================================  ======

The first failing lines on 41e0824:

.. code-block:: text

   FAIL handshake: phase 100 ps, assertion 38: copy_* loaded at 21581.881 ns, 371 ps after the data changed at 21581.510 ns
   FAIL handshake: phase 100 ps, assertion 39: cfg_* loaded at 22156.284 ns, 530 ps after the data changed at 22155.754 ns
   FAIL handshake: phase 700 ps, assertion 39: copy_* loaded at 106413.026 ns, 70 ps after the data changed at 106412.957 ns
   handshake: closest copy load 0.061 ns and closest settings load 0.031 ns after a change
   FAIL handshake: 50 copy loads and 48 settings loads within 0.9009 ns of a change, in 98 of 2500 cases, 0 unknown loads

With ``+reset_cycles=N`` for 17 to 22 cycles the RTL of 41e0824 fails at every length (61 to 100 cases) and the mended RTL passes, its closest copy load 20.0 ns after a change.
A grid of 100 ps and one cycle (4,851 cases) fails in 183 cases on 41e0824 and passes on the mended RTL, in about 30 s each.
The mutant run's one control survivor at the top, ``u_apb_core.transfer`` stuck at 1 in the snapshot's load (rtl/ldq_apb_core.sv:134), reloads the snapshot in every cycle. The sign-off bench cannot see it, and the handshake bench fails on it with 150 copy loads flagged.

The bench is zero-delay RTL, so the delays of the paths under the 900.9 ps maximum are not simulated, and one clk period stands for them.
With no core traffic only CLEAR_COUNT and STATUS.CLEARING change in the snapshot, although the check looks at every bit.
An APB reset alone or during a core reset is not swept here, only through the sign-off bench's reset runs at the ports.
A sign-off run stops at its first mismatch, so the three runs that fail on 41e0824 check nothing after it there.
Gate-level runs were not made, so the new checks have not met the netlists' random starts.

First settings load after a release
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From 461ce89 the bench also times the first clk edge at which u_apb_core loads cfg_* from hold_* after every release of rst_n.
The delay is counted from the edge that ends cycle 0 of the release, as defined in the Interface, section Core reset, and must be at most 8 pclk plus 8 clk cycles (87.207 ns).
Every case has two releases, one after both resets and one after the core reset alone.
A release fails when no such load comes within the bound, when cfg_* leave their reset values before it, or when the loaded CTRL and CLEAR_INTERVAL were not in force at some time in the 87.207 ns before the load, which is the latency given in Settings and snapshots.
The bench keeps its own record of the APB writes for the last rule.
The writes now set CTRL and CLEAR_INTERVAL in turn, and CLEAR_INTERVAL counts through 1 to 4,095, so that no two settings in a case are alike and a stale load is seen.
``+release_bound_ns=T`` sets another bound, and ``HANDSHAKE_ARGS`` passes such plusargs through make.

The runs below are on the RTL of cb0aa93, which is unchanged at 9f06116, with the bench of 461ce89 and the make rule of 6e51ade.
The machine was shared during them, and the bench of cb0aa93 took 18.7 s in the same conditions against 14.3 s above.

=========================================================  =======  ============================================================  ======
Command                                                    RTL      Result                                                        Time
=========================================================  =======  ============================================================  ======
make checks-handshake                                      cb0aa93  PASS, the first settings load after a core reset at most      22.0 s
                                                                    18.018 ns (20 clk cycles) after the release and after both
                                                                    resets at most 21.622 ns (24 cycles), bound 87.207 ns
make checks-negative-handshake                             cb0aa93  PASS, the patched copy fails with 50 copy and 48 settings     17.5 s
                                                                    loads in 98 cases, as before
make checks-handshake HANDSHAKE_ARGS=+release_bound_ns=15  cb0aa93  FAIL, 1,751 of 5,000 releases with no settings load within    16.0 s
                                                                    15 ns, in 1,642 of 2,500 cases
make checks-handshake HANDSHAKE_ARGS=+reset_cycles=93      cb0aa93  PASS, loaded settings replaced at most 86.465 ns before       19.6 s
make checks-handshake HANDSHAKE_ARGS=+reset_cycles=94      cb0aa93  FAIL, 2 releases with settings replaced over 87.207 ns        17.9 s
                                                                    before the load
make checks-handshake HANDSHAKE_ARGS=+reset_cycles=200     cb0aa93  FAIL, all 2,500 core-reset releases with stale settings       23.8 s
=========================================================  =======  ============================================================  ======

The normal run prints:

.. code-block:: text

   handshake: first settings load after the release of a core reset at most 18.018 ns (20 clk cycles) after it, at phase 8100 ps, assertion 33
   handshake: 1810 of 2500 such loads with the settings as last written, the others replaced at most 17.096 ns before the load
   handshake: first settings load after the release of both resets at most 21.622 ns (24 clk cycles) after it, at phase 9100 ps, assertion 4
   handshake: 2150 of 2500 such loads with the settings as last written, the others replaced at most 2.612 ns before the load
   PASS handshake: 37549 copy loads and 38455 settings loads in 2500 cases, none within 0.9009 ns of a change, and the first settings load after each of 5000 releases current and within 21.622 ns, bound 87.207 ns

The latest load after a core reset leaves 69.2 ns of the bound unused.
Counted from the start of cycle 0 instead, the worst cases would be 21 and 25 cycles, against 96.8 cycles for the bound.
After a long core reset the load always comes 3 cycles after the release, at the first edge after the clk logic leaves reset.

The bound was seen to fail with ``+release_bound_ns=15`` above, and the other two rules each failed once on a changed copy of the RTL under build/mutdemo:

=============================================  ====================================================================================
Change                                         First failing line
=============================================  ====================================================================================
cfg_* reset by apb_alive (presetn              core reset: cfg_* off their reset values at 405.405 ns, before the first settings
synchronized to clk) instead of rst_n          load (2,500 releases)
hold_* loaded only at the first transfer       core reset: CTRL 3 and CLEAR_INTERVAL 65536 loaded at 414.864 ns, replaced at
after an APB reset                             122.262 ns (2,500 releases)
=============================================  ====================================================================================

The failures at 94 and 200 cycles come from the rule on current settings and are how the handshake works.
While the clk logic is in reset, the pclk side's pending request waits with the hold_* loaded when it was made, so the first transfer after the release answers it, and settings written during the reset follow with the next request.
The Interface, section Core reset, now allows this, and the bench checks the release by the rules below.

Settings written before a release
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From bab94d8 a release fails in any of these cases:

=====================================================  ==================================================================
Rule                                                   Fails when
=====================================================  ==================================================================
First load within the bound (unchanged)                No clk edge loads cfg_* within 87.207 ns of the release.
Reset values until the first load (unchanged)          cfg_* leave their reset values before that load.
First load from the pending request or a later one     The loaded CTRL and CLEAR_INTERVAL were not in force on pclk at or
                                                       after the request pending at the release, or were never written.
Settings written before the release in force           CTRL and CLEAR_INTERVAL as last written before the release, or a
                                                       later write, are not on cfg_* within 87.207 ns of the release, or
                                                       cfg_* then change to anything but a later write.
=====================================================  ==================================================================

The pending request is taken at the last pclk edge at or before the release at which the pclk side toggled req or was in the APB reset.
An edge in the APB reset counts because that reset voids the earlier request and resets hold_*.
Once writes were made, the reset values were replaced before that request, so a first load of them fails the third rule.
The bench's record of writes now keeps 256 writes (7.7 µs), enough for core resets of about 8,000 cycles, and a load not found in it fails.
``+settings_bound_ns=T`` sets another bound for the last rule, which is watched up to the end of the case's 150 cycles after a core-reset release and up to the next core reset after both resets.

The runs below are on the RTL of cb0aa93, unchanged at 057f656, with ``make checks-handshake`` and ``HANDSHAKE_ARGS`` as given.
The machine was shared (load average 10 to 17), so the times are rough.

====================  =====  ======  ==============  ======================  ==============  ======
``+reset_cycles``     Cases  Result  First load      First loads older than  Settings in     Time
                                     after a core    the last write before   force after a
                                     reset           the release             core reset
====================  =====  ======  ==============  ======================  ==============  ======
16 (default)          2,500  PASS    18.018 ns       334, up to 14.4 ns      35.135 ns       23.8 s
94                    2,500  PASS    2.703 ns        2,500, up to 84.7 ns    35.135 ns       21.6 s
200                   2,500  PASS    2.703 ns        2,500, up to 180 ns     35.135 ns       34.7 s
1000                  2,500  PASS    2.703 ns        2,500, up to 901 ns     35.135 ns       43.1 s
5000, 1,000 ps steps  500    PASS    2.703 ns        500, up to 4,504 ns     35.135 ns       36.2 s
====================  =====  ======  ==============  ======================  ==============  ======

The fifth column counts the first loads after a core reset that bring settings replaced before the release, and how long before it they were replaced at most.
The worst case for the last rule is 35.135 ns (39 clk cycles) at every length (at 16 cycles, phase 8,900 ps and assertion 26), which leaves 52.1 ns of the 87.207 ns bound unused.
After both resets the first load comes at most 21.622 ns after the release at every length, and the last rule is met at the release itself, because no write is made between the APB reset and the release, so the last setting before it is the reset value.
``make checks-negative-handshake`` still passes (24.0 s), and its patched copy fails only on the load timing, with the settings in force within 35.135 ns.

The normal run prints:

.. code-block:: text

   handshake: first settings load after the release of a core reset at most 18.018 ns (20 clk cycles) after it, at phase 8100 ps, assertion 33
   handshake: 334 of 2500 such loads with settings replaced before the release, at most 14.393 ns before it
   handshake: settings written before the release of a core reset in force at most 35.135 ns (39 clk cycles) after it, at phase 8900 ps, assertion 26
   PASS handshake: 37549 copy loads and 38455 settings loads in 2500 cases, none within 0.9009 ns of a change, and after each of 5000 releases the first settings load within 21.622 ns (bound 87.207 ns) and no older than the pending request, and the settings written before the release in force within 35.135 ns (bound 87.207 ns)

The new rules each failed on a changed copy of the RTL under build/mutdemo, with 16 cycles, in 25 to 27 s, and the bound failed on the RTL itself:

=============================================  =========================================  ========================================================
Change                                         Result                                     First failing line
=============================================  =========================================  ========================================================
cfg_* loaded only at the first transfer        334 releases not in force, in 334 of       core reset: settings written before the release at
after each release                             2,500 cases                                11386.926 ns not in force within 87.207 ns
hold_* loaded only at the first transfer       2,500 first loads older than the pending   core reset: CTRL 3 and CLEAR_INTERVAL 65536 loaded at
after an APB reset                             request, 2,500 releases not in force       414.864 ns, replaced at 122.262 ns, before the request
                                                                                          at 382.262 ns
every second transfer puts back the cfg_*      5,000 releases with cfg_* going back to    both resets: CTRL 3 and CLEAR_INTERVAL 65536 on cfg_* at
of before the last load                        an earlier write                           205.405 ns, not a later write than those in force
cfg_clear_interval loaded inverted             5,000 first loads never written, 2,500     both resets: CTRL 3 and CLEAR_INTERVAL 4294901759 loaded
                                               not in force, 2,500 going back             at 114.865 ns, not among the last 256 writes
``+settings_bound_ns=30``, RTL unchanged       154 of 5,000 releases not in force         core reset: settings written before the release at
                                                                                          11386.926 ns not in force within 30.000 ns
=============================================  =========================================  ========================================================

Only the last rule fails on the first change, in exactly the 334 releases whose first load brings settings replaced before the release.

The pending request is read from the pclk side by hierarchical reference, so the third rule trusts that side's own req toggle.
Each length runs rst_n for a fixed number of cycles, and lengths between those in the table were not run, nor a full grid at 5,000 cycles.
The write rate is fixed at one every three pclk cycles, and writes every two cycles were not run.
After both resets presetn is always released about 8 to 18 ns before rst_n, so the other order is not swept.
The bench remains zero-delay RTL, and gate-level runs were not made.
