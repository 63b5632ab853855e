Interface
=========

Furud-LDQ is seen by the core through valid buses on clk and an APB4 register file on pclk.
Every input is registered at the top's edge and every output leaves from a register.
Cycle numbers below count clk cycles, and cycle *t* is the cycle in which a transfer is at the port.
A register loaded at the edge that ends cycle *t* drives its output in cycle *t+1*.

Widths and encodings
--------------------

========================  =====  ==========================================================
Field                     Bits   Encoding
========================  =====  ==========================================================
Physical address          46     Loads and stores carry paddr[45:3] (an 8-byte granule) and a byte mask.
                                 Snoops carry the line, paddr[45:6].
ROB ID                    10     {wrap, index[8:0]} of a 512-entry ROB.
LQ ID                     8      lqid[1:0] is the bank, lqid[7:2] the entry (0 to LQ_ENTRIES-1).
LQ pointer                9      {wrap, LQ ID}. Incrementing a pointer steps the bank, then the entry, and the wrap bit toggles when the entry passes LQ_ENTRIES-1.
PC                        46     PC[47:2] of a 4-byte instruction.
PC hash                   19     {tag[6:0], index[11:0]}, defined below.
Set ID (SSID)             8      One of 256 store sets.
Wait tag                  11     {valid, ROB ID of the store to wait for}.
========================  =====  ==========================================================

LQ_ENTRIES is the number of entries in each bank, and 4 x LQ_ENTRIES loads can be in flight.
The value is set in the specification's sizing section.

Age
~~~

ROB IDs and LQ pointers are ordered by their wrap bit.
A is older than B when their wrap bits are equal and A's index is smaller, or when the wrap bits differ and A's index is larger.
For any two instructions in flight this is their program order, because the ROB holds at most 512 instructions and the load queue at most 4 x LQ_ENTRIES loads.
"At or younger than" is the complement of "older than".
A pointer that equals the LQ pointer of a load in flight except for the wrap bit is one lap ahead of it: as ret_lq_head it has passed the load, and as ret_squash_lqid it discards no load.
A ret_squash_rob one lap ahead of ret_rob_head discards no instruction.

PC hash
~~~~~~~

For a PC, with p[i] as PC bit *i* (dsp_pc bit *i-2* of the slot) and ``^`` as bitwise exclusive or:

.. code-block:: text

   fold   = p[13:5] ^ p[22:14] ^ p[31:23] ^ p[40:32] ^ {2'b00, p[47:41]}
   tag    = p[11:5] ^ p[18:12] ^ p[25:19] ^ p[32:26] ^ p[39:33] ^ p[46:40] ^ {6'b000000, p[47]}
   index  = {fold[8:0], p[4:2]}
   pchash = {tag[6:0], index[11:0]}

index[2:0] selects the SSIT bank, index[11:4] the row and index[3] the half of the row.
The core computes a store's hash with the same function and presents it on sta0_pchash and sta1_pchash.

Clocks, resets and modes
------------------------

======== ============================================================================
Signal   Description
======== ============================================================================
clk      Core clock, 0.9009 ns in the functional mode, 10 ns in the shift mode.
rst_n    Core reset, active low. It is sampled by clk, so clk must run while it is asserted.
pclk     APB clock, 10 ns, asynchronous to clk.
presetn  APB reset, active low. It is sampled by pclk, so pclk must run while it is asserted.
scan_en  Held at 0 in the functional mode and at 1 in the shift mode.
======== ============================================================================

Every register in the block has a synchronous reset or none.
Only control state is reset. Addresses, PCs and other payload are not.

Core reset
~~~~~~~~~~

rst_n passes through a two-flop synchronizer and one further register stage, which drives the reset of all clk logic in the top and in every partition.
Let cycle 0 be the cycle at whose ending edge rst_n is first sampled high.
The clk logic leaves reset at the edge that ends cycle 2, so transfers on ldx\_, sta\_, snp\_ and ret\_ are accepted from cycle 3 on, and transfers up to cycle 2 are ignored. Dispatch follows dsp_ready, which stays low through the first walk.
When rst_n is first sampled low at the end of cycle *a*, transfers from cycle *a+3* on are ignored until the release, and transfers in cycles *a* to *a+2* may or may not be processed.

rst_n must stay low for at least 16 clk cycles.

A core reset alone clears every load-queue entry, the age matrices, the dispatch, search and picker pipelines, the flush hold-off, the training queue, the last-store table and the event counters, and returns the clk copies of the APB settings to their reset values.
The clk copies keep those values until the first handshake transfer that completes after the release, which is within 8 pclk cycles and 8 clk cycles after the release.
That transfer brings the settings that the pclk side held for its request, which can be older than a write made during the reset, and every setting written before the release is in force on clk within 8 pclk cycles and 8 clk cycles after the release (see Settings and snapshots).
After every release a clear walk writes every SSIT row to zero, so that no SSIT read is ever unknown.
The walk writes at the edges that end cycles 4 to 259, so dsp_ready is low up to cycle 258 and can first be high in cycle 259.
The APB register file, its pclk state and the handshake's acknowledge are not affected by rst_n.

APB reset
~~~~~~~~~

presetn passes through a two-flop synchronizer.
Let cycle 0 be the pclk cycle at whose ending edge presetn is first sampled high.
The pclk logic leaves reset at the edge that ends pclk cycle 1, and apb_pready is high from pclk cycle 2 on, so an access phase in cycle 2 completes.
While the synchronized presetn is asserted apb_pready is low, so no APB transfer completes.

presetn must stay low for at least 8 pclk cycles.

An APB reset alone returns CTRL and CLEAR_INTERVAL to their reset values and clears the pclk copies of the counters and STATUS.
The clk side receives the reset values of the settings at the next handshake transfer, which is within 8 pclk cycles and 8 clk cycles after the release.
The counters and all traffic on clk are not affected by presetn. On clk it resets only the handshake's acknowledge.

Both resets together, each at its minimum length, leave the block as after power-up and reset.

Top ports
---------

Directions are those of ldq_top.
Slot *k* of a dispatch bus occupies bits [W*k+W-1 : W*k] of a vector of 8 x W bits.
Every field of a port whose valid bit is low is ignored, and so are dsp_load, dsp_store and the other fields of a slot whose dsp_valid bit is clear.

Load execute (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~

Three identical ports, ldx0\_ to ldx2\_.

==================  ===  =====  ==========================================================
Port                Dir  Bits   Description
==================  ===  =====  ==========================================================
ldxN_valid          in   1      A load has executed.
ldxN_lqid           in   8      Its LQ ID.
ldxN_addr           in   43     paddr[45:3] of the load.
ldxN_mask           in   8      Bytes of the granule that the load read.
ldxN_fwd_valid      in   1      Every byte of the load came from one store in the store queue.
ldxN_fwd_rob        in   10     ROB ID of that forwarding store.
==================  ===  =====  ==========================================================

A load-execute transfer in cycle *t* marks the entry executed and writes its address, mask and forwarding store at the edge that ends cycle *t+2*.
A later transfer for the same LQ ID overwrites them (a replayed load).
Two ports must not carry the same LQ ID in one cycle. If they do, the highest-numbered port's values are written.
The load's entry must have been allocated: its dispatch group must have been accepted in cycle *t-6* or earlier.
A transfer for an entry that is not valid is ignored.

Store address (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

Two identical ports, sta0\_ and sta1\_.

==================  ===  =====  ==========================================================
Port                Dir  Bits   Description
==================  ===  =====  ==========================================================
staN_valid          in   1      A store address is known.
staN_addr           in   43     paddr[45:3] of the store.
staN_mask           in   8      Bytes of the granule that the store writes.
staN_rob            in   10     ROB ID of the store.
staN_pchash         in   19     PC hash of the store.
==================  ===  =====  ==========================================================

Snoop (south edge)
~~~~~~~~~~~~~~~~~~

==================  ===  =====  ==========================================================
Port                Dir  Bits   Description
==================  ===  =====  ==========================================================
snp_valid           in   1      A line has been invalidated by another agent.
snp_line            in   40     paddr[45:6] of the line.
==================  ===  =====  ==========================================================

Dispatch (north edge)
~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ==========================================================
Port                Dir  Bits   Description
==================  ===  =====  ==========================================================
dsp_valid           in   8      Slot k holds an instruction.
dsp_load            in   8      Slot k is a load.
dsp_store           in   8      Slot k is a store.
dsp_pc              in   368    PC[47:2] of slot k, 46 bits a slot.
dsp_rob             in   80     ROB ID of slot k, 10 bits a slot.
dsp_lqid            in   72     LQ pointer of slot k if it is a load, 9 bits a slot.
dsp_ready           out  1      A group presented in this cycle is accepted.
dsp_wait_valid      out  8      Slot k of the group accepted six cycles earlier must wait for a store.
dsp_wait_rob        out  80     ROB ID of that store, 10 bits a slot.
==================  ===  =====  ==========================================================

A group is presented when any dsp_valid bit is set, and accepted in a cycle in which dsp_ready is high.
The rest of the interface is ignored in a cycle in which no group is accepted.
A group must keep these rules:

- Slot *k* holds an instruction whose PC[4:2] is *k*, and slots in ascending order are in program order, with ascending ROB IDs.
- At most six slots are loads or stores, at most four are loads, and no slot is both.
- The loads of a group have consecutive LQ pointers in slot order, so they go to four different banks.
- A load's LQ pointer is given only once its previous occupant has been passed by ret_lq_head, or discarded by a squash presented in an earlier cycle.

The wait tags of a group accepted in cycle *t* are on dsp_wait_valid and dsp_wait_rob in cycle *t+6*. When no group was accepted in cycle *t* both are zero in cycle *t+6*.
A slot that is empty, or neither a load nor a store, has a zero wait tag.
dsp_wait_rob is zero in every slot whose dsp_wait_valid bit is clear, except while the clk logic is in reset.

dsp_ready is low in cycle *c* exactly when the SSIT is written at the edge that ends cycle *c+1*, or the clk logic is in reset.
It is never low for any other reason, so a core that always presents a group sees one accepted in every cycle except the cycle before each table write.

Retire and recovery (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ==========================================================
Port                Dir  Bits   Description
==================  ===  =====  ==========================================================
ret_rob_head        in   10     ROB ID of the oldest instruction not yet retired.
ret_lq_head         in   9      LQ pointer of the oldest load not yet retired.
ret_squash_valid    in   1      The core discards every instruction from a point onward.
ret_squash_rob      in   10     ROB ID of the first discarded instruction.
ret_squash_lqid     in   9      LQ pointer of the first discarded load.
==================  ===  =====  ==========================================================

ret_rob_head and ret_lq_head are sampled every cycle and only move forward.
A squash presented in cycle *q* discards every load at or younger than ret_squash_lqid and every instruction at or younger than ret_squash_rob.
The core presents the squash once, in the cycle in which it discards the instructions, and presents no ldx\_ or sta\_ transfer for a discarded instruction after cycle *q*.
The core presents a squash for every flush that it does not ignore, also when it discards nothing, and then ret_squash_rob and ret_squash_lqid are the next ROB ID and LQ pointer.

Flush (north edge)
~~~~~~~~~~~~~~~~~~

==================  ===  =====  ==========================================================
Port                Dir  Bits   Description
==================  ===  =====  ==========================================================
fl_valid            out  1      The core must discard the named load and everything younger, and fetch again from it.
fl_rob              out  10     ROB ID of the load.
fl_lqid             out  9      LQ pointer of the load.
fl_cause            out  2      0: store port 0, 1: store port 1, 2: snoop.
==================  ===  =====  ==========================================================

Load-result bus (south edge in, north edge out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ==========================================================
Port                Dir  Bits   Description
==================  ===  =====  ==========================================================
lrb_in_lane0..2     in   140    One lane each, from the data cache.
lrb_out_lane0..2    out  140    The same lanes, to the register file.
==================  ===  =====  ==========================================================

lrb_out_laneN in cycle *t+2* equals lrb_in_laneN in cycle *t* in every cycle of the functional mode. In the shift mode P1 and P2 are on the scan chains.
The bus has no reset and no logic, so rst_n does not affect it.

APB (south edge)
~~~~~~~~~~~~~~~~

==================  ===  =====  ==========================================================
Port                Dir  Bits   Description
==================  ===  =====  ==========================================================
pclk                in   1      APB clock.
presetn             in   1      APB reset, active low.
apb_psel            in   1      APB4 PSEL.
apb_penable         in   1      APB4 PENABLE.
apb_pwrite          in   1      APB4 PWRITE.
apb_paddr           in   8      APB4 PADDR, byte address.
apb_pwdata          in   32     APB4 PWDATA.
apb_pstrb           in   4      APB4 PSTRB.
apb_pprot           in   3      APB4 PPROT.
apb_prdata          out  32     APB4 PRDATA.
apb_pready          out  1      APB4 PREADY.
apb_pslverr         out  1      APB4 PSLVERR.
==================  ===  =====  ==========================================================

Clock, reset and scan (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ==========================================================
Port                Dir  Bits   Description
==================  ===  =====  ==========================================================
clk                 in   1      Core clock.
rst_n               in   1      Core reset, active low.
scan_en             in   1      Scan shift enable.
scan_in             in   13     Scan chain inputs.
scan_out            out  13     Scan chain outputs.
==================  ===  =====  ==========================================================

Chains 0 and 1 run through u_bank0, 2 and 3 through u_bank1, 4 and 5 through u_bank2, 6 and 7 through u_bank3, 8 and 9 through u_pred, 10 and 11 through the top's clk registers and 12 through the top's pclk registers.
In the RTL every scan_out is 0. The chains exist only in the netlist.

Behaviour
---------

Allocation
~~~~~~~~~~

Each load of a group accepted in cycle *t* is allocated in bank lqid[1:0], entry lqid[7:2], at the edge that ends cycle *t+6*.
The entry becomes valid with its ROB ID, wrap bit and dispatch-time set, is not executed, and becomes the youngest entry of its bank's age order.
An entry is valid only from its allocation, never from the pointers alone.

Retirement and squash
~~~~~~~~~~~~~~~~~~~~~

An entry is cleared at the edge that ends cycle *r+3* when ret_lq_head in cycle *r* is younger than the entry's LQ pointer.
A squash in cycle *q* clears every entry at or younger than ret_squash_lqid at the edge that ends cycle *q+3*, and cancels the allocations of every discarded load whose group was accepted in cycle *q* or earlier.
Groups accepted in cycle *q+1* or later are not affected by the squash.

Store check
~~~~~~~~~~~

A store presented in cycle *t* is checked, in cycle *t+3*, against every entry that is valid and executed, whose load-execute transfer came in cycle *t* or earlier, and that ret_lq_head had not passed before cycle *t*.
The entry violates when:

- its granule address equals the store's,
- its byte mask and the store's share a set bit,
- its ROB ID is younger than the store's, and
- it is not the case that the load's forwarding store is valid and younger than the checking store.

A load whose bytes all came from a store younger than the checking store already holds newer data, so that store's late address does not flag it.
A load that forwarded only part of its bytes presents fwd_valid low and is flagged.

Snoop check
~~~~~~~~~~~

A snoop presented in cycle *t* is checked in cycle *t+3* against the same set of entries, and an entry violates when its line, paddr[45:6], equals the snoop's line, whatever its age.

Ordering against retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flush for a check presented in cycle *t* is visible in cycle *t+5*. The core must keep these two rules so that no load commits stale data:

- A store presented on sta\_ in cycle *t* may be passed by ret_rob_head no earlier than cycle *t+6*, so every younger load retires after its check.
- A snoop presented in cycle *t* is ordered after every load that retires in cycles up to *t+5*.
  Those loads need no flush, but they can still be named by the snoop's flush.
  A flush that names a load already retired discards everything from the oldest instruction not yet retired.

Selection and flush
~~~~~~~~~~~~~~~~~~~

Each bank selects the oldest violating entry over both stores and the snoop, by its age order.
The source of the selected entry is the store that flagged it, the younger of the two stores when both did, and the snoop only when neither did.
The top takes the oldest of up to four bank selections, and raises fl_valid in cycle *t+5* for it unless the flush hold-off suppresses it.
Violations in other banks in the same cycle are dropped, since the flush discards them too.

Flush hold-off
~~~~~~~~~~~~~~

After a flush is raised for a load L, a later selection at or younger than L is suppressed, and a selection older than L raises a new flush, which then takes L's place.
The hold-off ends with the first squash that the core presents in or after the cycle before the flush is visible, whatever its ROB ID.
A squash older than L ends it, as does the core's own squash from L.
Ending the hold-off early can only add flushes, never lose one.

Squash and selections in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A squash presented in cycle *q* removes every selection whose load it discards, so that no flush visible in cycle *q+2* or later names a discarded load.
A flush visible in cycle *q+1* may still name one, and the core ignores it.
A removed selection neither raises a flush nor starts training. A flush visible in cycle *q+1* that names a discarded load counts and trains like any other.

Training hand-off
~~~~~~~~~~~~~~~~~

Each flush raised with a store cause sends the load's PC hash (written at dispatch), the store's PC hash (presented on sta\_) and the load's dispatch-time set to the predictor one cycle after the flush is raised, when CTRL.TRAIN_EN is set.
Snoop flushes and suppressed or removed selections do not train.

Prediction
~~~~~~~~~~

Slot *k* of a group reads SSIT bank *k* at the row and half of its PC hash.
A load or store finds a set when the entry read is valid and its tag equals the slot's tag.
The memory operations of the group, loads and stores, are taken in slot order, and each that found a set reads the last-store table (LFST) entry of its set.
Its wait tag names the youngest earlier store of the same group that found the same set, if there is one.
Otherwise it names the LFST entry's store, if the entry is valid and the store is older than the slot.
Every store that found a set then becomes its set's last store, the youngest one of the group when several share a set.
When CTRL.PRED_EN is clear every wait tag is zero, and the tables are still read and written.

An LFST entry is invalidated when ret_rob_head passes its store, when a squash discards its store, and at the start of every clear walk.
When ret_rob_head first passes a store in cycle *r*, its entry is invalid from cycle *r+2*, so a group accepted in cycle *r-3* or earlier can still be given that store.
A squash in cycle *q* also drops the LFST writes of every discarded slot whose group was accepted in cycles *q-3* to *q*, and zeroes the wait tags of those slots that would appear in cycle *q+3* or later.
Wait tags that appear in cycles *q+1* and *q+2* for discarded slots can be non-zero, and the core ignores them.
A discarded store of a group accepted in cycle *q-4* or earlier has already written its set's entry, which the squash then invalidates.

SSIT entries and rows
~~~~~~~~~~~~~~~~~~~~~

A row of an SSIT bank holds two 16-bit entries, half 0 in bits [15:0] and half 1 in bits [31:16].
An entry is {valid, SSID[7:0], tag[6:0]}, from bit 15 down.

Training
~~~~~~~~

Hand-offs wait in a queue of four. A hand-off that finds the queue full is dropped and counted in TRAIN_DROP_COUNT.
Trainings run one at a time, in order. Each reads the load's row and the store's row afresh.
A row is read in a cycle in which the group in its first stage (D1) does not need that bank, because slot *k* is empty or is neither a load nor a store, or no group was accepted.
Each row is read in the first cycle of the window in which its bank is free, so rows in different banks are read in one cycle when both banks are free, and a shared row is read once.
A training that has not read both rows within its read window is dropped and counted in TRAIN_DROP_COUNT.

The training then decides from the two entries read. An entry has a set when it is valid and its tag equals the PC's tag.

- If neither has a set, both are given a new SSID from an allocation counter, which starts at 0 after rst_n and steps by one for each new set.
- If one has a set, the other is given that SSID.
- If both have a set, the one with the larger SSID is given the smaller. If their SSIDs are equal nothing changes.
- If the load and the store index the same entry, only the load's update is applied.

An entry given a SSID is written {1, SSID, its own tag}. The other half of its row keeps the value read.
Only rows that change are written. When both changes fall in one row they are merged into one write.
Two rows in different banks are written in the same cycle, and two rows in one bank in consecutive cycles, so a training stalls dispatch for zero, one or two cycles.
A training that decides counts in TRAIN_COUNT when it ends, and in TRAIN_STALE_COUNT when the load's dispatch-time set (valid flag and SSID) differs from the set found for the load in its fresh read.
An SSID counts only while its valid flag is set.
A dropped training counts in TRAIN_DROP_COUNT alone.

Training timing
~~~~~~~~~~~~~~~

Cycles here are clk cycles counted as at the ports.
The hand-off of a flush visible in cycle *f* enters the queue at the edge that ends cycle *f+1*.
A training leaves the queue in the first cycle *x*, from *f+2* on, in which no training is in progress and no walk is running or due.
Its read window is cycles *x+1* to *x+W*, where the window length *W* is 16 cycles in the base and 32 cycles with the metal-only fix of the next stepping (Integration notes, section Metal-only fix). In a cycle *c* of the window bank *k* is free when the group accepted in cycle *c-1* (then in D1) leaves it free.
A slot that a squash discards still holds its bank.
When both rows are in one bank the load's row is read first.
With its last read in cycle *c*, a training decides in cycle *c+3* and writes at the edges that end cycles *c+6* and, for a second row in the same bank, *c+7*, so dsp_ready is low in cycles *c+5* and *c+6*.
A training ends in the cycle of its last write, in cycle *c+3* when it writes nothing, or in cycle *x+W* when it is dropped. The next training can leave the queue in the cycle after.
When a walk and a training could both start in one cycle, the walk goes first.

Clear walk
~~~~~~~~~~

A walk writes zero to row *r* of all eight banks in its *r*-th cycle, for 256 consecutive cycles, and invalidates the LFST in its first cycle.
A walk runs after every release of rst_n, and again when the interval counter reaches the effective interval.
The counter counts clk cycles from the end of the previous walk. The effective interval is CLEAR_INTERVAL, or 4096 when CLEAR_INTERVAL is between 1 and 4095, and periodic walks are off when it is 0.
With the previous walk's last write at the edge that ends cycle *e* and the effective interval *I*, the next walk's first write is at the edge that ends cycle *e+I+4*.
When a training is in progress in cycle *e+I+1*, the first write is at the edge that ends cycle *E+4* instead, where *E* is the cycle in which that training ends. A training can leave the queue up to cycle *e+I*.
The counter compares at or above the effective interval, so lowering CLEAR_INTERVAL below the running count starts a walk at once.
A walk waits for a training in progress to end. Trainings wait while a walk runs, and hand-offs still enter the queue.
Each completed walk counts in CLEAR_COUNT.

Registers
---------

Every register is 32 bits wide at a word address.
Accesses complete in their first access phase (apb_pready high) except during the APB reset.

=======  ==================  ====  ============  ==========================================
Offset   Name                Type  Reset         Description
=======  ==================  ====  ============  ==========================================
0x00     CTRL                RW    0x0000_0003   Bit 0 PRED_EN, bit 1 TRAIN_EN. Other bits read 0.
0x04     CLEAR_INTERVAL      RW    0x0001_0000   Clear-walk interval in clk cycles.
0x08     STATUS              RO    0x0000_0000   Bit 0 CLEARING, bit 1 CORE_READY. Other bits read 0.
0x0C     FLUSH_COUNT         RO    0x0000_0000   Flushes raised.
0x10     SNOOP_FLUSH_COUNT   RO    0x0000_0000   Flushes raised with snoop cause.
0x14     TRAIN_COUNT         RO    0x0000_0000   Trainings that decided.
0x18     TRAIN_DROP_COUNT    RO    0x0000_0000   Hand-offs and trainings dropped.
0x1C     TRAIN_STALE_COUNT   RO    0x0000_0000   Trainings whose load's dispatch-time set was stale.
0x20     CLEAR_COUNT         RO    0x0000_0000   Clear walks completed.
=======  ==================  ====  ============  ==========================================

The counters count in clk, are cleared by rst_n, and wrap at 2^32.
STATUS.CLEARING is set while a walk runs, as of the last snapshot.
STATUS.CORE_READY is the clk logic's reset state brought to pclk by its own synchronizer. It is set within 4 pclk cycles of the clk logic leaving reset and clear within 4 pclk cycles of it entering reset.

A write needs apb_pprot[0] set (privileged) and apb_pprot[1] clear (secure). Otherwise it completes with apb_pslverr and changes nothing.
A write to a RO register completes with apb_pslverr and changes nothing.
A read or write at an offset not in the table, and any access with apb_paddr[1:0] not zero, completes with apb_pslverr, changes nothing and reads 0.
apb_pstrb selects the bytes that a write changes. apb_pprot[2] is not used.
apb_prdata is 0 outside an access phase that reads a register.

Settings and snapshots
~~~~~~~~~~~~~~~~~~~~~~

A free-running handshake between the clocks sends CTRL and CLEAR_INTERVAL to clk and brings the counters and STATUS.CLEARING back on every round trip.
A round trip takes at most 4 pclk cycles plus 4 clk cycles.
An APB access never waits for clk. Reads return the pclk copies, so a counter read is at most two round trips old.
A setting written in pclk cycle *w* is in force on clk after at most 8 pclk cycles plus 8 clk cycles, or within as long after the release when the clk logic is in reset then or enters it meanwhile (see Core reset).
While the clk logic is in reset the handshake stops, and the pclk copies of the counters and of STATUS.CLEARING keep their last values or read zero.

Requests that meet
------------------

=====================================================  ==========================================================
Case                                                   Outcome
=====================================================  ==========================================================
A load and a store on one granule in one cycle         The store sees the load, which is flagged if younger and overlapping.
A store one cycle ahead of a load on one granule       The store does not see the load. The core's store queue orders them.
Two stores on one granule in one cycle                 Each checks on its own. A load flagged by both takes the younger store as its cause.
One store on both store ports in one cycle             Allowed. A load flagged by both takes cause 0.
A store and a snoop hitting the same load              One flush, with the store as its cause.
Violations in two banks in one cycle                   One flush for the oldest. The others are discarded by it.
Two load-execute ports on one LQ ID                    Not allowed. The highest-numbered port's values are written.
A violation in the cycle of a squash                   A selection that the squash discards is removed. An older one is raised.
A flush pending when an older violation arrives        A new flush for the older load. It becomes the pending one.
A flush pending when a younger violation arrives       Suppressed until the next squash.
A squash older than the pending flush                  Ends the hold-off.
Retirement in the cycle of a check                     Loads passed by ret_lq_head before the check's cycle are not checked. Later ones are.
Allocation and ldx\_ for one entry in one cycle         Not allowed: ldx\_ comes six or more cycles after dispatch.
Training and a clear walk                              The walk waits for the training in progress. Later trainings wait for the walk.
Training and dispatch needing one SSIT bank            Dispatch reads first. Training reads the bank in a later free cycle or is dropped at the end of its read window.
Training write and dispatch                            dsp_ready is low one cycle ahead of each write cycle.
Two trainings on one SSIT row                          They run one after the other, each reading afresh.
Hand-off with the training queue full                  Dropped and counted.
Dispatch and a training write of one row               The write and the group's read never share a cycle, so the order is that of the cycles.
Two stores of one group in one set                     The later slot becomes the last store. The later slot waits for the earlier.
A store's LFST write and a squash of that store        The write is dropped, or the entry is invalidated.
LFST entry and a ROB head that passes it               Invalid from cycle *r+2* when the head first passes the store in cycle *r*.
An APB write during presetn                            It does not complete, since apb_pready is low. The master holds it until the reset ends.
An APB write during rst_n alone                        Completes in pclk, and is in force on clk within 8 pclk and 8 clk cycles after the release.
APB write while a setting is in transfer               The transfer in flight carries the old value, the next one the new value.
CLEAR_INTERVAL written below the running count         A walk starts at once, or after the training in progress.
=====================================================  ==========================================================
