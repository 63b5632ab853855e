Integration notes
=================

Furud-LDQ is handed to the chip as one hardened block, ldq_top, with its five partitions (u_pred and u_bank0 to u_bank3) already placed inside it.
The chip carries 96 cores and one copy of the block in each.
The block sits between the load-store unit on its west side and the integer cluster on its east side, and the load-result bus of the load-store team crosses it from south to north.

Views
-----

Each view below is handed over for the base revision and for the extended-lifetime (ECO) revision.
The ECO revision keeps the floorplan, pins, macros and clock tree of the base revision, so its LEF is the same and a chip floorplan does not change between them.

===========  ================================  ==============================================================
View         Levels                            Contents
===========  ================================  ==============================================================
GDS          ldq_top, ldq_pred, ldq_bank       the top merged with its partitions, the ASAP7 cells and the macros
LEF          ldq_top, ldq_pred, ldq_bank       abstract with pins, blockages and supply straps
Liberty      ldq_top, ldq_pred, ldq_bank       timing model for SS 0.63 V 100 C, TT and FF, one file a corner
Netlist      ldq_top, ldq_pred, ldq_bank       routed Verilog netlist with the scan chains stitched
SPEF         ldq_top, ldq_pred, ldq_bank       extracted parasitics from the kit's one set of rules, for every corner
SDC          ldq_top, ldq_pred, ldq_bank       constraints for the func and shift modes
ECO scripts  ldq_top, ldq_pred, ldq_bank       ECO revision only, applied to each level's routed base database
===========  ================================  ==============================================================

The chip needs only the ldq_top views to place and time the block.
The partition views are handed over so that the chip team can repeat the flat timing across the hierarchy and audit the ECO.
The Makefile builds every view from a clean checkout (``make handoff`` puts each level's views in build/handoff/LEVEL with their SHA-256 sums), and none is committed.
Each timing view is written in a session with that corner alone, from the constraints without set_driving_cell, so that no arc carries the port driver's delay.
The SRAM macros have typical Liberty only, so every timing figure on a path through u_ssit0 to u_ssit7 or u_pchash is an estimate.

Pins
----

The outline is a 5:2 rectangle, wide in x, and the pins are placed by edge as below.
Widths and meanings of every port are in the Interface, section Top ports.

=======  ================================  =================================================  ======
Edge     Position                          Interfaces                                         Pins
=======  ================================  =================================================  ======
west     full height                       ldx0\_ to ldx2\_, sta0\_, sta1\_                   375
north    over the bank columns             ret\_, fl\_, lrb_out\_                             481
north    over u_pred, at the east end      dsp\_                                              633
south    under the bank columns            lrb_in\_                                           420
south    under the bank channel            snp\_, clk                                         42
south    under u_pred                      apb\_ with pclk and presetn, rst_n, scan\_          114
=======  ================================  =================================================  ======

Both halves of the load-result bus are placed in the x range of the bank columns.
clk enters at the middle of the bank channel, below the crossing where the four banks take their clock.

Clocks and modes
----------------

=====  =========  ============  ============  ============================================
Mode   scan_en    clk           pclk          Constraints
=====  =========  ============  ============  ============================================
func   0          0.9009 ns     10 ns         ``LDQ_MODE=func`` (the default)
shift  1          10 ns         10 ns         ``LDQ_MODE=shift``
=====  =========  ============  ============  ============================================

The mode is set by scan_en alone, which the chip holds constant within a mode.
pclk is asynchronous to clk in both modes, and the block needs no phase relation between them.
Each level's SDC in constraints/ is read once for each mode, with the mode taken from the environment variable in the last column.

Resets
------

rst_n (core) and presetn (APB) are active low and may be asserted and released at any time relative to their clocks.
Each is synchronized inside the block, and every register resets synchronously, so the clock of a reset must run while the reset is low.
The chip can apply either reset alone, in any state of the other domain.
The release cycles, the minimum lengths and what a reset of one domain alone does are given in the Interface, sections Core reset and APB reset.
Note that dispatch is refused after every release of rst_n for as long as the predictor takes to clear its table.

Scan
----

The block has 13 scan chains, and the Interface assigns them to the levels in section Clock, reset and scan.
Every chain holds flops of one clock, so chain 12 is shifted by pclk and the others by clk, both at 10 ns with scan_en at 1.
The chains are ordered by location after the first global placement and exist only in the netlist.
The ECO revision keeps the chains of the base revision.
Chain lengths follow from the stitched netlist.

Power
-----

The block's supply pins are the VDD and VSS straps of ldq_top on M7.
Inside, the top joins each bank's M6 straps from M7 and the predictor's M5 straps from M6 and M7, so the chip connects only to the top's straps.
Static IR drop inside the block is at most 3% per rail, shared as 1.5% in each partition and 1.5% at the top, with the M7 supply pins taken as ideal sources.
The drop in the chip's grid down to those pins is not included and must be budgeted by the chip.
The analysis uses 1.5 mW for each fakeram7_256x32 and 0.6 mW for each fakeregfile_64x64, and the switching activity of the testbench's workload run.

Port timing
-----------

The port budgets and the driver and load they assume are given in the Specification, section Port budgets.
Each budget is the external part of a path of one clk cycle (one pclk cycle for apb\_), so the chip must deliver every input and take every output within it.
The Liberty models of ldq_top time every port against its clock port with the block's clock tree included, and they are what the chip times the block with.

Load-result bus
---------------

The load-result bus passes through the block with a fixed latency of two clk cycles, P1 near the south edge and P2 near the north edge, with no logic and no reset.
Its cycle-exact behaviour is in the Interface, section Load-result bus, and its budgets are 315 ps in and 315 ps out.
Both cycles are part of the load-store unit's load-to-use latency.

Obligations of the core
-----------------------

The block behaves as the Interface defines only while the core keeps the rules below.
Each is stated in full in the Interface section given.

- A dispatch group keeps the slot, program-order, memory-operation and LQ-pointer rules (Dispatch).
- A load-execute transfer is made only for an allocated load, six or more cycles after its group was accepted, and never on two ports for one LQ ID in one cycle (Load execute).
- Each squash is presented once, in the cycle of the discard, and no load-execute or store-address transfer follows for a discarded instruction (Retire and recovery).
- The ROB head and LQ head only move forward (Retire and recovery).
- A store is not passed by the ROB head earlier than six cycles after its store-address transfer, and a snoop is ordered after the loads that retire up to five cycles after it (Ordering against retirement).
- A flush that names a load already retired discards everything from the oldest instruction not yet retired (Ordering against retirement).
- A flush that appears in the cycle after a squash and names a load that the squash discarded is ignored (Squash and selections in flight).
- Wait tags that appear in the two cycles after a squash for slots that it discarded are ignored (Prediction).
- The store's PC hash on sta0_pchash and sta1_pchash is computed with the hash function of the Interface (PC hash).

APB writes take effect only when they are privileged and secure (Registers).
Note that a wait tag can name a store that has already retired, because wait tags leave six cycles after dispatch, so the core must treat such a tag as already satisfied.
