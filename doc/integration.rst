Integration notes
=================

Furud-LDQ is handed to the chip as one hardened block, ldq_top, with its five partitions (u_pred and u_bank0 to u_bank3) already placed inside it.
The chip carries 96 cores and one copy of the block in each.
The block sits between the load-store unit on its west side and the integer cluster on its east side, and the load-result bus of the load-store team crosses it from south to north.

Views
-----

Each view below is handed over for the base revision and for the extended-lifetime (ECO) revision.
The ECO revision keeps the floorplan, pins, macros and clock tree of the base revision, so its LEF is the same and a chip floorplan does not change between them.
``make handoff`` puts each level's views in build/handoff/LEVEL and ``make handoff-eco`` puts the revision's in build/handoff/eco/LEVEL, with the SHA-256 sum of every file in SHA256SUMS.
The Makefile builds every view from a clean checkout, and none is committed.

========================  ===============================  ================================================================
File                      Corner or mode                   Contents
========================  ===============================  ================================================================
LEVEL.gds                                                  layout, at the top merged with its partitions, the ASAP7 cells and the macros
LEVEL.lef                                                  abstract with pins, obstructions on M1 to M7 at the top, and supply straps
LEVEL_slow.lib            SS 0.63 V 100 C                  timing model
LEVEL_typical.lib         TT 0.70 V 25 C                   timing model
LEVEL_fast.lib            FF 0.77 V 0 C                    timing model
LEVEL.v                                                    routed netlist without supplies, with the scan chains stitched
LEVEL.pg.v                                                 the same netlist with the VDD and VSS connections of every cell
LEVEL.nominal.spef        the kit's one extraction corner  parasitics of the level's own nets
LEVEL.func.sdc            func (scan_en 0)                 constraints in plain SDC
LEVEL.shift.sdc           shift (scan_en 1)                constraints in plain SDC
scripts/                                                   ECO revision only, the scripts that made it
SHA256SUMS                                                 the sum of every other file
========================  ===============================  ================================================================

The chip needs only the ldq_top views to place and time the block.
The partition views are handed over so that the chip team can repeat the flat timing across the hierarchy and audit the ECO.
Each timing model is written in a session with that corner alone, from the constraints without set_driving_cell, so that no arc carries the port driver's delay.

The flow extracts each level once, with the kit's single set of extraction rules, and reads the same parasitics at every timing corner.
There is therefore one extraction corner, called nominal in the file name, and its SPEF is used with the SS, TT and FF models alike.
No worst-case or best-case parasitics exist, and the top's SPEF holds only the top's nets, so flat timing also reads each partition's own SPEF.

The SDC files are written from each level's routed database and its parasitics, with the mode already resolved.
They contain SDC commands only, with no environment variable, sourced script, procedure or control flow.
The Specification counts the port budgets from the mean clock arrival (section Port budgets), and the files count them from the clock arrival at the register nearest that mean at SS and FF, which the first lines of each file name for each clock.
The driving cell is given without its library, so that a file can be read with the libraries of any one corner.
Times are in ps and capacitances in fF.
Before a folder is complete, each SDC file is read back on the handed-over netlist and SPEF, and the setup and hold slack at every port and register input, the worst and total slack at SS and FF and the worst transition slack must match those of the original constraints within 0.1 ps.
A line that is not an SDC command, or any message while the file is read, also fails the hand-off.
``make handoff-negative`` shows the check failing on the bank's constraints with one input budget changed by 5 ps and on its unresolved constraints.

The ECO folders add scripts/ with eco/eco.tcl, eco/settings.tcl, eco/procs.tcl, eco/open_extraction.tcl, eco/revision.sdc and tools/hooks/eco_repair.tcl at their paths in the project.
The hook stays under tools/ in the project because it calls the router tool's own repair command, and it is handed over as it is, because the revision cannot be repeated without it.
The scripts run from a checkout of the project, whose flow/lib scripts they read.

The SRAM macros have typical Liberty only, so at every corner their delays are the typical ones, derated by 10% each way as the Specification gives in section Timing.
Every timing figure on a path through u_ssit0 to u_ssit7 or u_pchash is therefore an estimate, in the Liberty models of every level at every corner and in timing with the SDC files.
The derate applies to the macros' delays, and their setup and hold values are the typical ones at every corner.

The views leave the following to the chip:

- The clock at the clk and pclk ports. Each budget is the external part of one cycle, counted from the block's mean clock arrival, which lies one insertion delay of the block's tree after the clock port (the Liberty models of ldq_top include that tree). The chip must place its clock arrival at each clock port so that its own registers launch and capture within the budgets counted from there (section Port timing).
- VDD and VSS on the top's M7 straps, with the drop in the chip's grid down to those pins budgeted by the chip (section Power).
- Routing to each pin at its edge (section Pins) on the layer that the LEF gives it. The top's obstructions cover M1 to M7, so the chip routes over the block only above M7.
- The two clk cycles of the load-result bus from lrb_in\_ to lrb_out\_, which count in the load-store unit's load-to-use latency (section Load-result bus).

Metal-only fix
--------------

The next stepping's training read window of 32 cycles, in place of 16 (Interface, section Training timing), is a metal-only fix of the predictor on the base with spare cells.
Nothing else seen at the block's ports changes.
Diffusion, poly, implants, every cell in its place and the fill stay as in the base, and the masks that change are M1 to M5 and V1 to V4.
The fix's abstract equals the base's pin for pin, so neither the top's layout nor the chip's floorplan changes, and the block with the fix is the base ldq_top with the fixed predictor inside it.

``make handoff-metal`` puts the fixed predictor's views in build/handoff/metal/ldq_pred, in the same files as the table above, with scripts/ holding the RTL patch and the fix's scripts.
It adds abstract_check.txt, which shows the LEF equal to the base's, masks.txt, the layers whose shapes differ between the base's GDS and the fixed GDS with the shapes removed and added on each, and fix_nets.txt, the 15 nets that the fix changed.
build/handoff/metal/ldq_top/ldq_top.gds is the top's GDS with the fixed predictor merged in.
The top's other views are those of the base, since its netlist and layout are unchanged.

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

Clock arrival and port budgets
------------------------------

The mean clock arrival from which the port budgets count is taken over the registers of ldq_top itself, and the registers inside u_pred and u_bank0 to u_bank3 are not part of it.
Every input is registered and every output is driven by a register of the top (Interface), so the chip's paths at the ports start and end at the top's registers alone.
The chip times the block with the ldq_top Liberty models and constraints, which are made on the top's routed database, where each partition is a hard block with its own timing model.
The top's layout and sign-off see the partitions in the same way.

The mean is taken at each corner on the routed clock tree with its extracted parasitics, midway between the early and the late arrival of each rising-edge register of clk (of pclk for apb\_).
Clock gates and macros are not counted.

Flat timing across the hierarchy keeps this reference, although its netlist contains the partitions' registers as ordinary cells.
The flat timing script therefore leaves them out while the constraints choose their reference register, and it reads the parasitics of every level before the constraints.
Each run names the reference register and gives the mean at each corner in reference.txt beside its summary.

The partitions' registers are clocked earlier on average than the top's, so a mean over every register would move the budgets earlier and shorten the hold margin at the inputs.
On top layout run 23 with bank run 5 and predictor run 7, flat timing in the func mode measured these means.

===============================  ========  ========
Mean arrival of clk              SS        FF
===============================  ========  ========
Registers of ldq_top             390.7 ps  244.8 ps
Every register of the hierarchy  380.8 ps  240.3 ps
===============================  ========  ========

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
- A squash is presented for every flush that the core does not ignore, also when it discards nothing, with the next ROB ID and LQ pointer (Retire and recovery).
- The ROB head and LQ head only move forward (Retire and recovery).
- A store is not passed by the ROB head earlier than six cycles after its store-address transfer, and a snoop is ordered after the loads that retire up to five cycles after it (Ordering against retirement).
- A flush that names a load already retired discards everything from the oldest instruction not yet retired (Ordering against retirement).
- A flush that appears in the cycle after a squash and names a load that the squash discarded is ignored (Squash and selections in flight).
- Wait tags that appear in the two cycles after a squash for slots that it discarded are ignored (Prediction).
- The store's PC hash on sta0_pchash and sta1_pchash is computed with the hash function of the Interface (PC hash).

APB writes take effect only when they are privileged and secure (Registers).
Note that a wait tag can name a store that has already retired, because wait tags leave six cycles after dispatch, so the core must treat such a tag as already satisfied.
