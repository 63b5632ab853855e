Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it and recomputing its budgets.
Rows R1 to R11 are the faults that this review showed, each with its failing case.
Rows C1 to C5 came from a second review of the plan.
Rows M1 to M4 came from the review of the plan's metal-only change, which was read against the requirements, the design of release 1.1 and sign-off's notes on ECOs and frozen checks.
Every fix is now in the Specification and, where it is seen at the ports, in the Interface.
Results are those of the sign-off bench run at commit fc5ca15 (all ten testbench runs pass) and of the runs recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a flush for load ROB 100 the core refetches and reuses IDs from 100. A late store check then finds load 105, which is younger than the pending flush, so no flush is raised and 105 keeps stale data.
     - high
     - The retire port carries an explicit squash. The hold-off lasts only until a squash arrives, and an older violation always raises a new flush.
     - testbench run test=flush and both Murphi models (make model), passed
   * - R2
     - A group with a store in set 7 is still in D1 to D4 when a squash arrives and writes the LFST afterwards. After refetch that ROB ID is an add, and a load in set 7 waits for it forever.
     - high
     - A wait tag names only a live store older than its instruction. A squash invalidates the LFST entries it covers, drops the LFST writes and allocations of discarded groups in D1 to D4, and zeroes their wait tags from the third cycle after it.
     - testbench run test=squash, with the assertion that no wait tag names its own or a younger ROB ID, passed
   * - R3
     - With liveness taken from the pointers, a reused entry is live two cycles before its allocation lands. A store to the previous load's granule flags it, the age matrix ranks it oldest, and a real violator in the same bank is dropped.
     - high
     - An entry becomes valid only with its allocation write, and is cleared when the LQ head passes it or a squash covers it.
     - testbench run test=squash (full queue, wrapped entries, stores to previous occupants' granules), passed
   * - R4
     - The SSIT macros are single-port and every group reads all eight. A training read either gives a slot the wrong row or refuses a group in a cycle with no write, and fetch_group_rate falls to 0.98.
     - high
     - Training reads a bank only in a cycle in which the group in D1 does not need it, and only write cycles stall dispatch. A training that finds no free cycle within its read window is dropped and counted.
     - testbench run test=train (bank busy 4 cycles trains, 28 cycles drops) and test=workload (fetch_group_rate 1.0), passed
   * - R5
     - A load dispatched with no set violates after another instance of it has trained into set 5. Training from its dispatch-time record makes a new set, so the dependence swings between sets.
     - medium
     - Training decides from the two entries that it reads afresh. The bank still keeps each load's dispatch-time set for counting.
     - testbench run test=train, passed
   * - R6
     - Stores 10 and 20 write one granule and load 30 takes its data from store 20. When store 10's address arrives it flushes load 30, and training adds a false dependence.
     - medium
     - Each load-execute port carries the store that supplied every byte of the load, and the search skips a load whose forwarding store is younger than the checking store. A partly forwarded load is still flagged.
     - testbench run test=flush, with the partial-forwarding variant, passed
   * - R7
     - A walk holds dsp_ready low for 256 cycles, so an interval of 200 starts walks back to back and dispatch stops. Lowering the interval below the running count misses an equality compare and delays the next walk by 2^32 cycles.
     - high
     - The interval counts from the end of the previous walk and compares at or above, and values from 1 to 4,095 act as 4,096.
     - testbench run test=apb (0, 1, 255, 4095 and one below the running count, throughput checked after each), passed
   * - R8
     - A core reset alone clears the clk copy of the clear interval and nothing sends it again. A toggle handshake loses a write made during the core reset, and counters kept on pclk miss events that come every cycle.
     - high
     - Counters count on clk. A free-running handshake carries every setting to clk and a snapshot back on every round trip. APB completes from the pclk copies, and apb_pready is low during the APB reset.
     - testbench runs test=reset_core, reset_apb, reset_both and reset_sweep, passed
   * - R9
     - The first group after reset reads SSIT rows that were never written, so its wait tags are unknown in four-state simulation and arbitrary in silicon.
     - high
     - A clear walk runs after every release of rst_n, with dsp_ready low through it.
     - dsp_ready through the walk in every testbench run, passed; workload and reset_apb in the four-state simulator, passed; the project's own four-state script is not written yet
   * - R10
     - Loads, stores with their PC hash, allocations, violation records and the training hand-off came to 606 bits in the center channel, against about 437 M4 and M6 tracks, and the top has no horizontal layer over the banks.
     - high
     - The store PC hash stays at the top. Entry writes enter from the strips and searches from the center channel, the picker sits at the crossing, and the banks are placed in four orientations. The channel now carries 213 bits.
     - top global route with the partitions as placed abstracts (runs/, layout records of the top): open, the strips and channels still overflow
   * - R11
     - Eight SSIT macros of 8.36 um with pin channels need 79.3 um along the predictor's north edge before any halo, against 76.5 um, and their pins face each other instead of the logic.
     - high
     - Two rows of four at the north and south ends of u_pred, each of two pin-facing pairs around a 5 um pin channel that opens toward the LFST.
     - predictor placement (runs/, layout record of the partitions): no pin without access, D2 path +557 ps, passed (typical-only macro views, an estimate)
   * - C1
     - A squash for an older branch arrives after a flush. The hold-off waited for the squash of that flush only, so it stays set and later violations of younger loads are suppressed.
     - high
     - The first squash presented in or after the cycle before the flush is visible ends the hold-off, whatever its ROB ID. Ending it early can only add flushes.
     - testbench run test=flush, passed; both Murphi models
   * - C2
     - A core that retires fast passes a violating load before the flush for it reaches the core, so the load commits stale data.
     - high
     - The core must not let the ROB head pass a store earlier than six cycles after its store-address transfer, and a snoop is ordered after the loads that retire up to five cycles after it. The testbench asserts the first rule.
     - testbench run test=retire, with the core-side assertion, passed
   * - C3
     - A store check is in flight when a squash arrives. Its selection reaches the picker after the squash and raises a flush for a load that the core has already discarded.
     - high
     - The picker drops every selection that a squash of the last three cycles covers, so no flush from cycle *q+2* on names a discarded load.
     - testbench run test=squash (squash 0 to 5 cycles after the check) and the pipeline model, passed
   * - C4
     - A store retires but its LFST entry stays valid. When its ROB ID comes round again with the same wrap bit, the entry looks live and a later load waits for an unrelated instruction.
     - high
     - An LFST entry is invalidated when the ROB head passes its store.
     - testbench run test=squash (ROB ID reused 1,025 instructions later), passed
   * - C5
     - The load and the store of a training share one SSIT row in different halves. Two read-modify-writes of the row are made from the same read, so the second overwrites the first and one update is lost.
     - medium
     - The two changes are merged into one row write.
     - testbench run test=train, passed
   * - M1
     - The read timer is four bits wide and the predictor held no free flip-flop, so the read window of 32 cycles could not be made by metal only on release 1.1. Adding spares re-places, re-clocks and re-routes every level, so the masks, the six sign-off results and the revision of release 1.1 no longer apply.
     - high
     - The base is laid again with spare cells as a new base (Specification, section Spare cells), and every level and the revision are signed off again on it. The fix is made by metal only from that base, and the top's database is the new base's, unchanged by the fix.
     - sign-off runs of ldq_bank, ldq_pred, ldq_top and their revisions on the new base, then of ldq_pred_metal and ldq_top_metal (runs/signoff.csv)
   * - M2
     - The spare pitch came from the wire-slew table, whose driver is a BUFx4. A spare NAND2xp5 at SS gives about 69 ps into 2.9 fF and about 250 ps into the 11.4 fF of 60 um of M4, and a metal-only fix can add no repeater, so a fix net half a grid cell long fails the 70 ps and 90 ps limits.
     - high
     - Each spare master's reach comes from the wire-slew script with that master as driver on the level's own layers, and each cluster has a BUFx4f for the distances that its gates cannot cover.
     - the reach table of the Specification, section Spare cells (make spare-reach), and the fix's nets in ldq_pred_metal's electrical check
   * - M3
     - A 12 um grid gives about 105 clusters of 1.46 um2 in the predictor and 90 in a bank, about one point of utilization, against 62.0% and 55.9% with no room to grow the outlines. Recovering that much means some 10,000 downsized cells on a predictor with +11.8 ps of setup slack and +5.8 ps flat.
     - high
     - Clusters stand beside the control logic that a fix is likely to touch, with a sparse grid elsewhere, and the set's size follows from the area that a trial recovery frees, judged on flat timing as well.
     - utilization with spares in (make checks, bank 56.0% and predictor 59.5% on layout runs 13 and 19), the trial recovery of the Specification, section Spare cells, and flat timing of the new base (make flat)
   * - M4
     - The incremental detailed route also moves neighbouring nets and clock trunks despite FIXED wires. The frozen clock_tree and base_layers checks compare cells, not wires, so a rerouted clock trunk near the training control would pass unseen and the list of changed masks would grow.
     - medium
     - The fix's nets are routed in a router run of their own from the DEF, with every other net held as special wiring, and spliced back, and a goal holds ldq_pred_metal's nets_rerouted to the fix's own nets.
     - ldq_pred_metal's frozen check and its nets_rerouted goal (15), the splice's own comparison against the base DEF, and the list of changed masks in the hand-off (make handoff-metal)
