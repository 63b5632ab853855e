Model checking
==============

The ordering and replay rules of the load queue are checked in two Murphi models in model/.
Both take the core, the load queue and the picker at the smallest size at which requests collide, and both check the same properties.
The cycle-level model follows the stage timing of the Interface and of Partition ports. The message model checks the same rules with no timing, so it also covers orders of events that a fixed latency never produces.

Models
------

=================  ====================  ============================================================
Model              File                  Contents
=================  ====================  ============================================================
Message            model/ldq_message.m   The core, the load queue and the picker as agents joined by FIFO channels. The core sends allocations, load executions, store addresses, snoops, retirements and squashes to the load queue, and sends each squash to the picker directly as well. The load queue sends violations, check completions and a squash marker to the picker, and the picker sends flushes and completions to the core. A message that its receiver does not expect in its state is an error.
Pipeline           model/ldq_pipeline.m  One rule a cycle. It contains the dispatch pipeline (allocation at the edge that ends *t+6*), the load-execute registers S1 and S2, the store, snoop, retire and squash registers S1 to S3, the bank entries with valid and executed bits and a two-entry age order per bank, the S4 violation registers, the S5 picker with its squash window and hold-off, and the flush register.
=================  ====================  ============================================================

In the message model the core may retire a store only after the completion of its check has come back through the picker. This stands for the rule that ret_rob_head passes a store no earlier than *t+6*. A snoop's completion marks its ordering point, so a load hit by the snoop that has not retired by then holds stale data.

Sizes
~~~~~

================================  =======  ========
Size                              Message  Pipeline
================================  =======  ========
Banks x entries                   2 x 2    2 x 2
ROB (with wrap bit)               8        8
Loads in flight                   4        4
Granules (one granule a line)     2        2
Instructions dispatched a run     3        3
Snoops a run                      1        1
Branch squashes a run             1        1
Replayed load executions a run    0        1
Store ports                       1        1
Load-execute ports                1        1
Channel depth                     4        none
================================  =======  ========

The ROB starts at ROB ID 6 and the load queue at LQ pointer 3, so every run crosses a wrap.
Fields that a state does not use are undefined, and each instruction has its own record indexed by dispatch order.

Results
~~~~~~~

Both models were run with two threads on the team's machine. The pipeline model took between 199 s and 209 s in two runs, which is within the limit of 300 s but leaves little margin on a busy machine.

========  ===========  ========  ========
Model     States       Time      Result
========  ===========  ========  ========
Message   1,640,885    45 s      No error
Pipeline  8,818,372    209 s     No error
========  ===========  ========  ========

Properties
----------

=============  =================================================================================================
Property       Check
=============  =================================================================================================
Ownership      An allocation finds its entry invalid. A load execution finds its entry valid and owned by the same load. A flush names the ROB ID and LQ pointer of the load it was raised for.
Data           No load retires after an older store made its data stale, and no load retires after the ordering point of a snoop that hit it. A load is stale when an older store on its granule presents its address in or after the cycle of the load's execution and the load did not forward from a store younger than that one. A snoop hits every executed load on its line that has not retired.
Order          The bank's age order and the picker's ROB ID comparison agree with program order. No flush visible two or more cycles after a squash names a load that the squash discarded (in the message model, no flush sent after the picker took the squash).
Progress       Pipeline: while the hold-off is set, a squash is on its way to the picker, the core holds a flush that it will squash for, or a flush is on the port. Message: from every reached state the run can drain, with no instruction in flight, no pending flush and the hold-off released, and no state other than a drained one is without a move.
=============  =================================================================================================

Decisions
---------

The core presents a squash for every flush that it does not ignore, as the Interface requires (section Retire and recovery), also for a flush that names a retired load when no instruction is in flight. Without that squash the hold-off is never released.
The Interface is silent on the following points, and the models take them as stated here.

- The bank's search in the cycle of its own squash does not mask the entries that the squash clears at the end of that cycle. The picker therefore removes selections in the four cycles *q+1* to *q+4* after a squash in cycle *q*. A bank that masks its search with the squash in its input register lets the window end at *q+3*.
- The core registers a flush at the end of the cycle in which it is visible and acts on it from the next cycle. It ignores a flush that names a load discarded by its squash in that cycle or in the cycle before.
- A replayed load reads its data again, so a replay clears the staleness of its earlier execution. The load queue still flags the entry, which can only add a flush.
- The core's store queue forwards the youngest older store on the load's granule whose address was presented in an earlier cycle.
- In the message model a squash reaches the picker before the load queue's marker for it, as the picker's direct path is shorter than the path through the banks.

Findings
--------

The models found two faults. Each is a testbench case in tests/cases.

==========================================  ==============================  ==============================================================================
Case                                        File                            Finding
==========================================  ==============================  ==============================================================================
Squash in the cycle before a flush          model_holdoff_early_squash.txt  A squash presented in cycle *q* that discards load L lets a flush for L through in cycle *q+1*, which the core ignores. If only a squash presented after the flush ends the hold-off, the hold-off stays set and later violations at or younger than L are suppressed for good. The hold-off must end with any squash presented in or after the cycle before the flush is visible, as Flush hold-off in the Interface now states.
Squash window with the distribution stage   model_squash_window.txt         With the S2 distribution register a squash clears the entries at the end of *q+3*, and the search in *q+3* still sees them. A window of *q+1* to *q+3* lets the selection through as a flush in *q+5* that names a discarded load. The window must cover *q+1* to *q+4*.
==========================================  ==============================  ==============================================================================

The first was found against the wording of Flush hold-off in which the hold-off ended with the first squash after the flush. The Interface now states the rule that the models use. The second is a design rule, and the Interface is right as written.

Every model was also seen to fail on a bad input. The inputs were copies in build/model, as follows.

=============================================  ========  ==========================================================================================
Bad input                                      Model     Result
=============================================  ========  ==========================================================================================
Hold-off ended by a later squash only          Pipeline  The hold-off invariant fails after 592,931 states.
Hold-off ended by a later squash only          Message   Deadlock with the hold-off set, after 187,971 states.
Squash window removed                          Pipeline  A flush visible in *q+2* names a discarded load, after 591,330 states.
Squash window removed                          Message   A flush sent after the picker took the squash names a discarded load, after 39,387 states.
Squash window of three cycles                  Pipeline  A flush visible in *q+5* names a discarded load, after 576,247 states.
=============================================  ========  ==========================================================================================

Not covered
-----------

- Store port 1 is not modelled. It is needed to check the source of a load flagged by two stores (the younger store) and two stores on one granule in one cycle. The ordering properties do not depend on it, since each store checks on its own and the bank selects the oldest violator over all sources.
- Groups hold one instruction and there is one load-execute port, so two loads of one group, four banks and two ports on one LQ ID are not covered.
- Byte masks and partial forwarding are not modelled. Every access covers its whole granule, and a granule is a whole line.
- dsp_ready stalls, the SSIT, the last-store table, wait tags, training, the clear walk, resets and the APB side are outside the models.
- Runs of four instructions did not finish in five minutes (over 10 million states after 278 s on the pipeline model), so no run has a squash followed by a full store and load pair on a new path. The hold-off invariant covers that case in the pipeline model.
- The pipeline model checks progress through the hold-off invariant only. The liveness search of the message model was too slow at the pipeline model's state count.

Running
-------

``make -C model`` generates the C verifier of each model under build/model, compiles it with ``-O2 -mcx16 -pthread``, and runs it with two threads.
It fails when a model reports an error or does not finish within 300 s.
Murphi models are compiled with rumur (Debian package rumur), which the make target does not install.
