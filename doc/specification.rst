Specification
=============

Furud-LDQ is the load queue and store-set memory-dependence predictor of one out-of-order server core.
It checks every executed load against store addresses that arrive later and against snoop invalidations, flushes the oldest load that read stale data, and predicts at dispatch which earlier store each load or store must wait for.
It is built in ASAP7 for a core clock of 1.11 GHz (period 0.9009 ns) at SS, 0.63 V and 100 C, with hold also closed at FF.
The ports, their cycle timing and the registers are defined in the Interface, and the ports of the two partitions in Partition ports.
This specification describes how the block is built to meet them.

Levels
------

The block is a top with one predictor partition and four copies of a load-queue bank partition, 12 SRAM macros and 315,963 placed cells in all with the spare cells (4 x 54,591 in the banks, 69,219 in the predictor and 28,380 at the top, layout runs 13, 25 and 53), and 319,359 in the extended-lifetime revision (4 x 55,291, 69,493 and 28,702). The metal-only fix adds no cell. The plan had 56,000 cells a bank and 50,000 in the predictor (section Sizing).

==========  ====================  ===================  =========================================
Level       Instances at the top  Planned cells        Macros
==========  ====================  ===================  =========================================
ldq_top     the top itself        20,000 of its own    none of its own
ldq_pred    u_pred                50,000               eight fakeram7_256x32 (u_ssit0 to u_ssit7)
ldq_bank    u_bank0 to u_bank3    56,000 each          one fakeregfile_64x64 (u_pchash)
==========  ====================  ===================  =========================================

The partitions are hardened blocks, each with a layout, abstract, timing models and sign-off run.
The top instantiates them with no parameter override, and all sizes come from ldq_pkg.
SRAMs, clock gates and synchronizers are instantiated only through their wrapper modules.

Internal buses
--------------

The port fields are defined in the Interface, section Widths and encodings.
The buses below run between the top and the partitions, and the floorplan's track counts are taken from them.

==========================  ====  ===================================================================
Bus                         Bits  Contents
==========================  ====  ===================================================================
Store check, per port       62    valid, paddr[45:3], byte mask, ROB ID (the PC hash stays at the top)
Snoop                       41    valid, line
Load write, per port        70    valid for each of the two banks of a strip, entry, paddr[45:3], byte mask, forwarding store
Allocation, per bank        46    valid, entry, wrap, ROB ID, set valid, SSID, PC hash
Violation record, per bank  29    valid, entry, wrap, ROB ID, set valid, SSID, source
Violation PC hash           19    read from u_pchash one cycle after the record
Training hand-off           48    valid, load PC hash, store PC hash, set valid, SSID
==========================  ====  ===================================================================

Clocks, resets and modes
------------------------

======  ================  ==============  =================================================
Clock   Functional mode   Shift mode      Reaches
======  ================  ==============  =================================================
clk     0.9009 ns         10 ns           the top and both partitions (their only clock)
pclk    10 ns             10 ns           the top's APB register file only
======  ================  ==============  =================================================

pclk is asynchronous to clk.
The two modes are func (scan_en held at 0) and shift (scan_en held at 1), with the same names at all levels.
A clock gate's test enable is scan_en.

Every register has a synchronous reset or none, because ASAP7 has no scan flip-flop with an asynchronous reset.
Only control state is reset.
rst_n passes through a two-flop synchronizer (ldq_sync) and one further register stage, which drives the reset of all clk logic.
That stage may be copied, one copy for each partition and for the top's own logic, but no copy may add a stage, because the Interface fixes one release cycle for all levels (section Core reset).
The partitions' rst_n ports are therefore timed paths of one cycle from the top's copies.
presetn passes through a two-flop synchronizer on pclk.
The release cycles, the minimum lengths and what a reset of one domain alone does are given in the Interface, sections Core reset and APB reset.

Every level declares scan_en, scan_in and scan_out, with two chains in each partition and 13 at the top (ldq_pkg).
A chain holds flops of one clock only, so the pclk registers form a separate chain.
Chains are stitched by location after the first global placement, and in the RTL the scan outputs are 0.

Pipelines
---------

Stage numbers count register stages from the input port.
Cycle *t* is the cycle in which a transfer is at the port, and each register below is loaded at the edge that ends the cycle given.

Store and snoop path
~~~~~~~~~~~~~~~~~~~~

=====  ===========================  ==========  ==========================================================
Stage  Register                     Loaded at   Logic in front of it
=====  ===========================  ==========  ==========================================================
S1     top edge register            *t*         port input (west column for stores, south strip for snoops)
S2     top distribution register    *t+1*       fan-out to one copy for each bank, placed beside the bank's pins
S3     bank input register          *t+2*       wire from the distribution register into the bank
S4     bank violation register      *t+3*       search: address and mask compare, age, forwarding rule, oldest select
S5     flush register               *t+4*       picker across the banks, squash filter, flush hold-off
=====  ===========================  ==========  ==========================================================

fl_valid is visible in cycle *t+5*, so the path from a store-address port to the flush takes the specification's limit of five cycles.
The plan held the fifth cycle for the floorplan, and the first top placement used it.
A bank writes a load into its entry in the cycle the load reaches its ports, and the entry decode, write multiplexers and clock-gate enables take about 560 ps of that cycle.
From the west column that left about 340 ps for up to 370 um of wire to the far banks, and the load writes missed by 580 ps (runs/, first top placement).
The distribution register gives the wire its own cycle.

A load-execute transfer is registered at S1 at the end of cycle *t*, at S2 at the end of *t+1*, and written into its entry at the end of *t+2*, because the bank has no input register for loads.
A store at the ports in the same cycle searches in *t+3* and so sees the load.
Retire pointers and squashes take the same S1, S2 and S3 registers as stores, and entries are cleared at the end of *t+3*.

Because the flush appears five cycles after the check's transfer, the core must not retire a younger load before then.
The Interface gives its two rules in section Ordering against retirement: a store is passed by the ROB head no earlier than six cycles after its ``sta_`` transfer, and a snoop is ordered after every load that retires up to five cycles after it (the Design review, row C2).
The testbench asserts the first rule on the core's side.

Dispatch
~~~~~~~~

=========  =====  =====================================================================================
Cycle      Stage  Work
=========  =====  =====================================================================================
*t*        port   The group is accepted when dsp_ready is high and loaded into the top's edge register.
*t+1*      D1     The PCs are hashed and each SSIT bank takes its slot's row address at the end of the cycle.
*t+2*      D2     The SSIT rows are read and registered.
*t+3*      D3     Each slot's half is selected and its tag checked, and the memory operations are assigned to the six LFST ports.
*t+4*      D4     The LFST is read with the in-group bypass and written. Wait tags and allocations are registered.
*t+5*      out    The top registers the wait tags for the port. The banks register the allocations.
*t+6*      port   Wait tags are at dsp_wait_valid and dsp_wait_rob, and allocations are written at the end of the cycle.
=========  =====  =====================================================================================

The LFST read with its bypass fills D4 alone, the one cycle that the specification allows it.
A squash reaches the predictor one cycle after the port, and drops the discarded slots from D1 to D4 and from the D4 register as they advance.

Training hand-off
~~~~~~~~~~~~~~~~~

=========  ============================================================================================
Cycle      Work
=========  ============================================================================================
*t+4*      The violation registers drive the picker, and each bank reads u_pchash at its violating entry.
*t+5*      The flush is visible. The picked bank's load PC hash is valid and the hand-off register is loaded.
*t+6*      The hand-off is at the predictor and enters the training queue at the end of the cycle.
=========  ============================================================================================

The store's PC hash is not sent to the banks.
The top carries it from S1 in a short pipeline beside the search and attaches it at the picker.

Load-result bus
~~~~~~~~~~~~~~~

=====  ===============  ==========
Stage  Placed in        Loaded at
=====  ===============  ==========
P1     south strip      *t*
P2     north strip      *t+1*
=====  ===============  ==========

lrb_out equals lrb_in two cycles later, with no reset and no logic.
The P1 to P2 hop crosses the die on M7 over the bank columns in one cycle.

Load-queue bank
---------------

Each bank holds LQ_ENTRIES entries in flops.
An entry holds valid, executed, paddr[45:3], byte mask, ROB ID with its wrap bit, the forwarding store, and the dispatch-time set (SSID and its valid).
An age matrix of LQ_ENTRIES x LQ_ENTRIES bits records which entry is older, and an allocation makes its entry the youngest.

In one cycle a bank takes up to three load-execute writes, one allocation, two store checks, one snoop line, the retire pointer and a squash.
An entry becomes valid only with its allocation write, never from the pointers, and is cleared when the LQ head passes it or a squash covers it (the Design review, row R3).
The squash also cancels an allocation still in the bank's input register.

The search compares each store with all entries in one cycle.
An entry violates for a store when it is valid and executed, its granule and mask overlap the store's, and its ROB ID is younger.
An entry whose bytes all came from a forwarding store younger than the checking store is not a violator, because it already holds newer data (the Design review, row R6).
For the snoop the search compares the line of each executed entry, whatever its age.
The age matrix selects the oldest violator over all three sources, and the violation register holds its entry, ROB ID, set and source.
u_pchash is read at that entry in the next cycle for training.

u_pchash holds each load's PC hash, written at allocation (one load per bank per cycle) and read only for a violation.

Predictor
---------

SSIT
~~~~

The store-set ID table (SSIT) has 4,096 entries in eight single-port 256x32 macros.
Slot *k* of a dispatch group holds the instruction with PC[4:2] = *k* and reads SSIT bank *k*, so an aligned fetch group reads all eight banks at once.
A row holds two 16-bit entries, laid out as the Interface gives in section SSIT entries and rows.
The macros have no write mask, so a training write is a read-modify-write of the whole row.

LFST
~~~~

The last-store table (LFST) has 256 entries of {valid, store ROB ID} in flops.
A group has at most six memory operations, so the table has six read and six write ports, and a later slot sees the youngest earlier store of its own group in the same set.
ROB IDs are reused, so an entry must not outlive its store.
An entry is invalidated when ret_rob_head passes its store (the Design review, row C4), when a squash discards its store, and at the start of each clear walk.
A squash in cycle *q* also drops the LFST writes of discarded groups still in D1 to D4, and zeroes their wait tags from cycle *q+3* on (the Design review, row R2).
Invalidation by the ROB head costs one 10-bit age compare per entry each cycle.

Training
~~~~~~~~

Training takes store-caused flushes from a queue of four and runs one at a time.
It reads the load's row and the store's row afresh in cycles in which the group in D1 does not need that bank, and decides from the entries it read, not from the load's dispatch-time set (the Design review, rows R4 and R5).
Only the write cycles stall dispatch.
When both changes fall in one row they are merged into one write, so neither update is lost (the Design review, row C5).
The free-cycle rule, the read window, the decision rules and the stall of zero, one or two cycles are given in the Interface, section Training.

Clearing
~~~~~~~~

A clear walk writes zero to one row of all eight banks in each of 256 cycles, and invalidates the LFST in its first cycle.
It runs after every release of rst_n, so that no SSIT read is ever unknown (the Design review, row R9), and then at the interval set in CLEAR_INTERVAL.
The interval counts from the end of the previous walk and compares at or above, with a floor of 4,096 cycles, so walks can never run back to back (the Design review, row R7).
The exact rules are in the Interface, section Clear walk.

Top
---

The top registers each input port near its edge and drives each output from a register near its edge.
It fans the two store buses, the three load buses and the snoop out to the four banks, and computes each bank's head and squash entry from the LQ pointers as Partition ports describes.

The picker sits at the crossing of the channels, where the four violation corners meet.
It takes the oldest of up to four bank selections by ROB ID.
It keeps the squashes of the last four cycles and drops any selection whose load one of them discards, so that no flush from cycle *q+2* on names a discarded load (the Design review, row C3).
A dropped selection neither raises a flush nor starts training.

The flush hold-off suppresses selections at or younger than the pending flush, and lets an older one raise a new flush.
It ends with the first squash presented in or after the cycle before the flush is visible, not only with the squash for that flush (the Design review, rows R1 and C1).
The port-visible rule is the Interface's, section Flush hold-off.
One cycle after a store-caused flush the top hands the load's PC hash, the store's PC hash and the load's dispatch-time set to the training queue.

The APB4 register file (CTRL, CLEAR_INTERVAL, STATUS and the pclk copies of the counters) is on pclk, and the event counters count on clk.
A free-running request and acknowledge handshake through two-flop synchronizers carries CTRL and CLEAR_INTERVAL to clk and brings a snapshot of the counters and STATUS.CLEARING back on every round trip (the Design review, row R8).
Only the request and acknowledge pass through synchronizers.
The data are held stable from request to acknowledge, so their paths are bounded by a maximum delay rather than cut.
The acknowledge is reset only by the APB reset, and no transfer is made while the clk logic is in reset. A core reset therefore never moves the acknowledge without a transfer, and every snapshot and setting is stable from its transfer to the edge that copies it.
APB accesses complete from the pclk copies and never wait for clk.
STATUS.CORE_READY is brought to pclk by a separate synchronizer.

The top also holds both reset synchronizers and the copies of the clk reset stage, and the P1 and P2 registers of the load-result bus.

Floorplan
---------

The die is a 5:2 rectangle, wide in x, because the block sits between the load-store unit and the integer cluster.
The four banks form a 2 x 2 group at the west end and the predictor fills the east end, below a dispatch strip that runs along the north edge over it.
Channels between partitions are at most 12 um wide.
The top's own cells sit in a west column next to the load and store pins, in a north and a south strip along the long edges of the bank group, and in the channels.
The strips and the west column lie along the die edge, so their widths are set from the bits they carry rather than by the channel limit.
The load-execute and store-address ports are on the west edge.
Dispatch, retire, flush and the outgoing load-result bus are on the north edge, and the snoop, APB, clocks, reset, scan and the incoming load-result bus on the south edge.
Their positions along each edge are given in the Integration notes, section Pins.

.. code-block:: text

    north:  ret_  fl_  lrb_out_ (over the bank columns)              dsp_ (over u_pred)
   +---+-------------------------------------------------------+---+----------------+
   |   |                                                       |   | dispatch strip |
   |   | north strip: load buses, allocations to u_bank0/1, P2 |   +----------------+
   |   |                                                       |   |   SSIT row     |
   | w | +--------------------+   +--------------------+       |   |                |
   | e | | u_bank0  MX        | v | u_bank1  R180      |       | v |                |
   | s | +--------------------+ c +--------------------+       | c |                |
   | t | center channel: stores, snoop, training   picker at   | h |  LFST,         |
   |   | +--------------------+ h +--------------------+       |   |  training      |
   | c | | u_bank2  R0        |   | u_bank3  MY        |       |   |                |
   | o | +--------------------+   +--------------------+       |   |                |
   | l | south strip: load buses, allocations to u_bank2/3, P1 |   |   SSIT row     |
   +---+-------------------------------------------------------+---+----------------+
    south:  lrb_in_ (under the bank columns, snp_ and clk under vch)     apb_  rst_n  scan_

The picker sits where the center channel crosses the vertical channel (vch) between the bank columns.

Placement
~~~~~~~~~

The banks are one master placed in four orientations, so that each bank's entry-write edge faces its strip, its search edge faces the center channel and its violation corner faces the crossing.

=========  ==========  ===========  ================  ==================  ================
Instance   Place       Orientation  Entry-write edge  Search edge         Violation corner
=========  ==========  ===========  ================  ==================  ================
u_bank2    south-west  R0           south             north               north-east
u_bank0    north-west  MX           north             south               south-east
u_bank3    south-east  MY           south             north               north-west
u_bank1    north-east  R180         north             south               south-west
=========  ==========  ===========  ================  ==================  ================

In the ldq_bank master the load writes and the allocation (``ldN_``, ``al_``) enter on the south edge, the stores and the snoop (``stN_``, ``sn_``) on the north edge, and the violation record (``vio_``) leaves at the north-east corner.
u_pchash is placed on the master's east edge next to that corner, so its read is short.
The remaining bank pins (clock, reset, scan, lq_head, ``sq_``) are placed near the violation corner, next to the picker, which also needs the squash.

The predictor's allocation pins face the strips at its north and south ends on its west edge, and its training pins face the center channel.
Its dispatch pins lie on its north edge, west of the north SSIT row, one M5 track apart and slot by slot.
Each dispatch port stands on the die edge straight above its predictor pin, or on the next free M5 track where a strap is in the way, and the top's dispatch and wait-tag registers stand in the strip between them.
The registers stand in the 13.5 um strip above its lowest three rows, over the x range of the dispatch pins and 5 um beyond it on both sides, into the predictor channel's mouth.
The rest of the strip stays free for their clock and hold buffers.
With the registers spread over the whole strip, half of them stood east of the pins, and their wires back crossed the strip's middle more often than it has horizontal tracks.
Every dispatch wire is therefore a drop of a few um through the strip, and none of them runs over the predictor or through the predictor channel.

Routing by side
~~~~~~~~~~~~~~~

=========  ==========  ==============================================================
Level      Layers      Horizontal routing of the top
=========  ==========  ==============================================================
ldq_bank   M1 to M6    none over a bank, where the top has only M7, which is vertical
ldq_pred   M1 to M5    M6 over the predictor
ldq_top    M1 to M7    M2, M4 and M6 in the strips, channels and west column
=========  ==========  ==============================================================

Supply nets use the same layers.
The horizontal traffic is split by side so that no channel carries all of it.
The strips carry the load buses east from the west column and the allocations west from the predictor.
The center channel carries the store buses east from the west column and the training hand-off east from the crossing to the predictor.
The snoop comes up from the south strip on M7 over the south banks.
The load-result bus crosses on M7 over the bank columns and takes no repeater sites or via stacks in the center channel (the Design review, row R10).

Port wires over partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top cannot place a repeater over a partition, so a wire that crosses one is driven from end to end by one cell.
A port is driven by a BUFx4 by the SDC, and the top's own buffers are at least as strong.
The table gives the slew at the input of a BUFx6f behind a BUFx4 and an unbuffered wire at SS, with the platform's per-layer resistance and capacitance (``make wire-slew``).

======  ========  ========  ========
Length  M4        M6        M7
======  ========  ========  ========
40 um   44.9 ps   41.1 ps   36.7 ps
60 um   62.7 ps   55.5 ps   49.7 ps
80 um   84.0 ps   71.7 ps   62.5 ps
100 um  108.2 ps  89.4 ps   77.5 ps
120 um  134.4 ps  108.2 ps  93.8 ps
======  ========  ========  ========

A run of 60 um on M6 or M7 stays under 56 ps, which leaves 14 ps to the late change's 70 ps for coupling and the extraction's difference from these estimates.
No port wire may therefore run more than 60 um over a partition, or anywhere else before its port buffer.
The dispatch ports reach their registers within the dispatch strip, and the port buffers of every other port stand beside their pins.
A top-level net that has to cross a partition, such as the load-result bus from P1 to P2 over a bank column (about 190 um on M7), needs a stronger driver than the BUFx4 of this table, whose size the timing repair sets, and sign-off's transition limit judges it.

SSIT macros
~~~~~~~~~~~

The eight SSIT macros stand in two rows of four, one at the north end and one at the south end of u_pred (the Design review, row R11).
Each row is two pairs whose pin edges face a 5 um pin channel between them.
The north row has MY beside R0, and the south row is its mirror image (R180 beside MX), so that the data pins, which sit toward one end of each pin edge, face the LFST in both rows.
The pin channels open toward the LFST, which lies between the rows.
A row is 4 x 8.36 um + 2 x 5 um = 43.4 um wide and 42 um tall, and fits in the predictor's width of about 76 um.

Power
-----

=========  ==============================================  ===============  ==========================
Level      Supply pins                                     IR drop share    Macro power for analysis
=========  ==============================================  ===============  ==========================
ldq_bank   M6, where the top's M7 straps cross its straps  1.5%             0.6 mW per fakeregfile_64x64
ldq_pred   M5, where the top's M6 straps cross its straps  1.5%             1.5 mW per fakeram7_256x32
ldq_top    M7 straps                                       1.5%             none
=========  ==============================================  ===============  ==========================

The top's grid has M5 straps (0.12 um) at a 5.4 um pitch outside the partitions, M6 straps (0.288 um) at 10.8 um, and M7 straps (0.288 um) at 5.4 um for each net, VSS and VDD alternating 2.7 um apart.
It is fed over its M7 straps.
Over the predictor its M6 straps have a 5.4 um pitch for each net, a VSS and VDD pair 0.384 um apart, starting 1.5 um above the predictor's origin.

A partition's supply current enters the top's grid only through the vias where the top's straps cross the partition's own, so the partition's supply pins are exactly those crossings.
Each pin shape is the piece of a partition strap that a top strap covers, as wide as the partition's strap and as long as the top's strap is wide.
The straps themselves stay whole.
The shapes are cut in the partition's own database at the end of its layout, so that its LEF, DEF and GDS agree, and the top's floorplan stops unless every pin shape has a via of its own net.
A partition's own sign-off feeds it over these shapes, and the top's sign-off takes a partition's current at the centre of each shape, which is the via.
With full straps as pins, sign-off took the predictor's 49 mW at one row across u_pred and read 2.82% on VDD and 2.88% on VSS there (top run 43); with the crossings it reads 0.57% and 0.58% for the whole top (top run 46).

The predictor's M5 straps run its full height of 181.98 um, and the top's M6 straps cross them every 5.4 um, so a full strap has 34 pin shapes of 0.12 x 0.288 um.
With the two straps that the SSIT rows interrupt there are 664 on each net.
At the predictor's 49.4 mW (predictor run 16) that is 71 mA, or 0.11 mA for each crossing.

The banks' M6 straps run the 174.96 um of their core width.
The two east banks are mirrored in x (orientations S and FN) and the west ones are not (N and FS), so a crossing must fall on the same place in the bank's own frame in both orientations.
With VSS and VDD alternating at half of the pitch p, a bank whose VSS crossing lies s from its origin meets both when 2s equals the east bank's origin plus the bank's width less the west bank's origin, modulo p.
Here that is 203.496 + 177.12 - 14.496 um, so 2s = 4.32 um modulo 5.4 um, s = 2.16 um for VSS and 4.86 um for VDD.
A VSS and VDD pair 0.384 um apart, as over the predictor, could meet both orientations only if twice that distance were a multiple of the pitch.
A bank strap has 33 pin shapes (VSS) or 32 (VDD) of 0.288 x 0.288 um, 462 and 448 on each net, and at a bank's 22.5 mW each crossing carries about 0.07 mA.
At a 10.8 um pitch for each net the crossing of one net nearest u_pchash stood 5 um from it, and the bank read 2.02% of drop there (bank run 9), so the top's M7 pitch was halved with straps of about half the width (0.288 um in place of 0.544 um), which keeps its M7 tracks.
u_pchash draws 6.7 mW through thin M4 pins, and the bank gives it M5 straps of its own at a 1.35 um pitch, clear of its signal pins.

Static IR drop is limited to 3% per rail, which is 18.9 mV at 0.63 V.
Because the drops of a partition and the top add, the limit is shared as 1.5% (9.45 mV) inside each partition and 1.5% at the top.
The predictor's eight macros draw 12 mW, about 19 mA, and each bank's macro about 1 mA.
Switching activity comes from the testbench's workload run.

Timing
------

Both clocks are analyzed with a setup uncertainty of 27 ps and a hold uncertainty of 5 ps (10 ps in the late change).
Cells and nets carry 5% early and late derates, and instances with only a typical view carry 10%.
The fakeram7 and fakeregfile macros have typical Liberty only, so figures on paths through them are estimates.
The data-net maximum transition is 90 ps in the base revision and 70 ps after the late change.
At most 35% of the cells are SLVT, and hold buffers take less than 7% of the cell area.

Every register's clock arrives within 30 ps of the mean arrival at SS (or 5% of the period, if less), and its clock pin slew is at most 60 ps at TT.
Every pin of a clock network has a transition of at most 63 ps at SS on the extracted base layout.
The revision keeps the tree as it stands, and sign-off holds the clock network's pins to the revision's 70 ps data-net limit as well, so the base tree leaves 10% of that limit for the revision's rerouting of nearby nets.
The tree builder aims its slew at the registers' pins only, so the distance between tree cells is bounded (55 um in the bank and 70 um at the top, with the tree builder's default in the predictor), and at the top a leaf buffer that joins its registers' fence takes its parent along to the middle of the parent's loads.
Each of the predictor's memories has a clock buffer of its own at its clock pin, hung on the tree net that brings the pin nearest the registers' mean arrival.
A memory in the south row has no tree net near it, and where such a buffer's input reads over 55 ps at SS once routed, a repeater of the same kind goes halfway along the run from the tree net's driver, in the finish stage, with every other cell on its site (u_ssit7 on predictor run 25: 58.9 ps at worst on the clock network, against 71.4 ps without it).
A setup path that routing leaves short is straightened in the same stage: its single-load buffers are taken off, each single-input cell on it moves to the middle of its driver and load, and the touched nets are routed again (u_pred/dsp_pc[234] on top run 53: from -11.3 to +87.3 ps, its inverter having stood 37 um off the path).

Port budgets
~~~~~~~~~~~~

The budgets below are external delays in the functional mode.
They count from the mean clock arrival at the registers, and each port is driven by BUFx4_ASAP7_75t_R and loaded with 5 fF.
The last column is what is left inside the block after the setup uncertainty (0.9009 ns - budget - 27 ps).

==============================  ========  =========  ==============
Ports                           Input     Output     Left inside
==============================  ========  =========  ==============
ldx*, sta*                      360 ps               514 ps
dsp_*                           400 ps    450 ps     474 ps in, 424 ps out
ret_*                           400 ps               474 ps
fl_*                                      450 ps     424 ps
snp_*                           495 ps               379 ps
lrb_in_*, lrb_out_*             315 ps    315 ps     559 ps
apb_* (pclk)                    5 ns      5 ns       4.97 ns
any other port                  450 ps    450 ps     424 ps
==============================  ========  =========  ==============

In the shift mode all ports have 5 ns, half the shift period.
The picker sits at the crossing and the flush register (S5) near the north edge, so the picker's cycle also carries the flush about 80 um north.
The lrb hops and the short load writes into bank entries will carry most of the hold repair.

Exceptions
~~~~~~~~~~

The paths between clk and pclk are the handshake's request, acknowledge and held data, and the CORE_READY synchronizer.
They and the paths from the asynchronous reset ports to their synchronizers are bounded by a maximum delay with the hold check removed, and no clock group or full false path is declared.
Every exception carries a comment that gives its reason.

Throughput
----------

In every cycle the block checks three loads, two stores and one snoop, and accepts one fetch group except while training or clearing writes the SSIT.
The top testbench's workload run drives all ports in each cycle, with violations, trainings and one periodic walk inside the measured window, and prints two figures.

=======================  ======  ===============================================================================
Figure                   Target  Measured as
=======================  ======  ===============================================================================
fetch_group_rate         1.0     groups accepted / (cycles with a group offered - cycles in which dsp_ready is low for an SSIT write)
mem_ops_per_cycle        6.0     (load-execute transfers + store checks + snoops checked by the scoreboard) / cycles of the window
=======================  ======  ===============================================================================

Verification
------------

The ordering and replay rules of the load queue (store checks, snoops, flush, squash and retire, with their pipelines) are a main job of the block.
They are model-checked in Murphi before the bank and picker RTL is written, with one model of the messages and one of the pipeline at the smallest size at which requests collide.
``make model`` runs them outside CI, and the Model checking document gives their sizes, what they leave out and what they found.
Each counterexample becomes a testbench case.

A reference model of the whole block predicts every output cycle by cycle, and the self-checking top testbench uses it as its scoreboard.
The testbench is written from this specification and the Interface by a member other than the RTL's author.
Its runs cover each row of the Design review that names a testbench case, each reset alone and together in mid-traffic, and the workload.
A case that fails stays in tb/pending.

The project's scripts cover what the sign-off command does not measure:

- a scan shift simulation through all 13 chains of the netlist,
- a four-state simulation in which fl_valid, dsp_ready, dsp_wait_valid, apb_pready and apb_pslverr are never unknown after reset,
- flat timing across the hierarchy from each level's routed netlist and parasitics,
- SLVT share, hold-buffer area, utilization, channel widths, clock skew and insertion delay,
- a check in CI that holds the placed design and the flow's settings to the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains and routing layers).

Sign-off is the `signoff` command with one configuration for each level in signoff/.
The design is signed off when one run of ``make signoff`` from a clean checkout gives SIGNOFF PASS at every level and the scripts above pass.
Until then each miss stands in signoff/pending with its figure.

Late change
-----------

The extended-lifetime revision raises the hold uncertainty to 10 ps and lowers the data-net transition limit to 70 ps.
Each level's revision is timed with the level's own constraints followed by the revision constraints, which set the hold uncertainty of every clock to 10 ps in both the functional and the shift mode.
Its sign-off configuration also has a clock entry "*" with 10 ps, but the included limits have their own "*" entry with 5 ps, which matches first and binds, so sign-off's constraint check holds the revision's constraints to 5 ps of hold uncertainty only.
The timing itself uses the 10 ps of the revision constraints, so its slack figures stand, and make checks-eco reads both constraint files into the timer for every level and mode and fails unless every clock has at least 10 ps of hold uncertainty.
It is delivered as an ECO script on each level's routed database, with no RTL change and equivalence to the frozen netlists.
Floorplan, pins, macros and clock tree stay frozen.
Cells may be added, resized or moved, touching at most 4% of the instances of each level.
The count is made by eco/eco.tcl against the routed base database: an instance is touched when it is added, removed, given another master or moved to another site; well taps, end caps, fill and decap cells, which the revision removes and lays again, and the hardened partitions at the top are not counted, neither among the touched nor among the instances.
The ECO has its own sign-off configuration with the same limits, a [frozen] table and its own targets.
Any RTL or test change that it needs is a patch in eco/, which make applies to a copy, so the frozen design still rebuilds its database.

To leave the ECO little to do, the base flow keeps free area near the macros and the port registers, and closes hold with a margin that the base limits do not require (see Sizing).

The top's fences (the port-register bands, the distribution copies' bands beside each bank, the APB fences and the dispatch fence) only guide the base placement of their registers toward their pins.
They bound no supply domain and no keep-out that the chip relies on, and they are not part of the handed-over abstract.
The revision keeps every base cell where it stands, so the fenced registers stay in their bands, and it removes the fences from its own database before the repair.
Its new hold buffers and repeaters may then stand in any free site, inside a band or beside it, because a cell outside a fence cannot stand in it and a full band had left the top's hold buffers 177 sites short.

Spare cells
-----------

Every level carries spare cells, so that a later functional fix can be made by metal only, with the base layers (diffusion, poly, implants, every cell in its place and the fill) unchanged.
They stand in clusters of one row, each with its own tie cell.

==========  =============================================================================  ============  ========
Cluster     Cells                                                                          Width         Area
==========  =============================================================================  ============  ========
control     TIELOx1, 2 INVx1, 2 NAND2xp5, 2 NOR2xp33, AOI21xp5, OAI21xp5, XOR2xp5,         5.994 um      1.62 um2
            XNOR2xp5, BUFx4f, 2 SDFHx1
grid        TIELOx1, INVx1, NAND2xp5, NOR2xp33, AOI21xp5, OAI21xp5, XOR2xp5,               3.564 um      0.96 um2
            BUFx4f, SDFHx1
==========  =============================================================================  ============  ========

Every spare is LVT (the _ASAP7_75t_L masters), because a fix can add no repeater and the LVT gates reach 20 to 50% further than the RVT ones.
The flip-flop is the design's own scan flop, SDFHx1.

Control clusters stand beside the logic that a fix is most likely to touch, at the mean place of its registers after the first global placement.
The grid spreads the rest over the core, one cluster at the centre of each cell of the grid, on the nearest free span within 20 um.
Grid points with no free span within that distance, over a macro or a partition, get no cluster.

==========  ================================================================  =========  =======  ========  =====
Level       Control clusters                                                  Grid       Placed   Cells     Area
==========  ================================================================  =========  =======  ========  =====
ldq_pred    training control (2), clear walk (1)                              40 um      3 + 6    96        10.6 um2
ldq_bank    violation select (vio_*), allocation (al_*)                       40 um      2 + 8    100       10.9 um2
ldq_top     APB unit, picker                                                  60 um      2 + 21   217       23.4 um2
==========  ================================================================  =========  =======  ========  =====

The predictor carries two control clusters beside the training control, since its read timer and row reads are the logic that the next stepping changes (section Metal-only change).
The top's grid clusters stand in the strips, the channels and the west column.

Placement and ties
~~~~~~~~~~~~~~~~~~

Spares are placed after the first global placement, on free sites of a row clear of taps, macros with their halos and hard blockages, and fixed there, so the timing-driven placement and the repairs work around them.
A cluster that falls inside a fence joins it.
Every gate input is tied low through the cluster's tie cell, gate outputs are left open, and gates, tie cells and tie nets are dont_touch.
The flip-flops' clock pins are on the clock root and their data inputs tied low, and they are left free until the tree is built, so that they are sinks of the base tree and a fix that uses one changes no clock net.
They are then set dont_touch as well.
The revision leaves every spare where it stands.

Spare flip-flops are in the scan chains, stitched by place like every other register.
A fix that uses one drives its data input and reads its QN, while its scan input, scan enable and the QN's wire to the next scan input stay, so the chain keeps its length and order, and the fix's register is scanned like any other.

Reach
~~~~~

A metal-only fix can add no repeater, so each spare master's reach is the longest wire that it drives unbuffered within the revision's data-net transition limit of 70 ps at SS.
It is found by the wire-slew script (``make spare-reach``) with the master as driver, its input at 40 ps, a NAND2xp5 input as load and the platform's resistance and capacitance per um for each layer, as a ladder of 20 sections.
A gate drives from its slowest input and a flip-flop from CLK.
Via resistance, pin access and coupling are not modelled.

====================  =====  =====  =====  =====  =====  =====
Master (LVT)          M2     M3     M4     M5     M6     M7
====================  =====  =====  =====  =====  =====  =====
INVx1                 25     30     25     27     27     32
NAND2xp5              15     18     15     17     16     19
NOR2xp33              7      8      6      7      7      8
AOI21xp5              11     13     11     12     11     14
OAI21xp5              11     13     11     12     12     14
XOR2xp5, XNOR2xp5     10     12     10     11     11     13
SDFHx1                22     26     22     24     24     28
BUFx4f                65     79     83     91     100    114
====================  =====  =====  =====  =====  =====  =====

Reach in um.
A fix net longer than its gate's reach on M2 and M4 is driven through the cluster's BUFx4f, which the gate then drives from within 4 um (NOR2xp33) or 7 um (every other master).
A point of a 40 um grid cell lies within 28 um of the cell's centre and its cluster within 20 um of that, so within 48 um, and at the top's 60 um pitch within 62 um, both inside the BUFx4f's 65 um on M2.
For comparison, a NAND2xp5 at SS gives 273 ps (RVT) and 222 ps (LVT) at the far end of 60 um of M4, so a grid pitched by a BUFx4 table would not serve a gate-driven fix net.

Area
~~~~

Spares count as cells, so the utilization targets (banks 56%, predictor 62%) hold with them in.
The outlines stay as they are, since their die-area goals leave no room.
A trial recovery (``repair_timing -recover_power 100`` after the tree, aiming at zero setup slack on the placement's estimate) freed 21.6 um2 of a bank (0.3%, bank run 13, 3.2 ps of that estimate's worst slack given up) and 48 um2 of the predictor (0.55%, on the release 1.1 database).
Either covers its level's spares about twice over.
Laid again with spares and no recovery, the bank reached 56.0% (55.98%, 7,273 um2 of cells and taps over 12,993 um2, bank run 13) and the predictor 59.5% (8,855 um2 over 14,883 um2, predictor run 19; run 25 adds one clock repeater of 0.3 um2), so the flow applies no recovery and the base's flat timing is unchanged by it.
The bank's spares take 0.08 points of utilization and the predictor's 0.07.

Metal-only change
-----------------

The next stepping lengthens the training read window from 16 to 32 cycles (Interface, section Training timing), so that fewer trainings are dropped while dispatch keeps the load's or the store's SSIT bank busy.
It is made by metal only on the base with spare cells: every cell, its place and the fill stay, and only wires and vias change.
The extended-lifetime revision does not carry the change.

The changed RTL is one patch, eco/metal/read_window.patch, which ``make metal-rtl`` applies to a copy of rtl/, so the frozen RTL still builds the base.
In it the read timer of u_pred.u_ctrl gains a fifth bit and the window's end compares at 31.
The changed RTL is synthesized as the base is (build/metal/ldq_pred/synth.v), and the fix's logic is taken from that synthesis and mapped by hand onto the spares of the training control's first cluster, spare_training0.

=====================  ===========================  ==================================================
Spare                  Function                     Inputs
=====================  ===========================  ==================================================
sdfhx10 (SDFHx1)       read timer bit 4 (t4)        D from oai21xp50, QN is t4 low
nor2xp330              carry t0 t1 t2 t3            the base's OR of t0 to t2 low, t3 low
xnor2xp50              t4 ^ carry                   carry, t4 low
nand2xp50              not (READ and t4 ^ carry)    the base's read term, xnor2xp50
nand2xp51              not (R and s1)               the base's reset term and training state bit 1
oai21xp50              next t4                      nand2xp51 or t4 low, and nand2xp50
nor2xp331              window end and t4            the base's window compare (low when the end is reached), t4 low
invx10                 new window compare           nor2xp331, to every load of the old compare
=====================  ===========================  ==================================================

The base's bit 3 loads (R and s1 and t3) or (READ and (t3 ^ t0 t1 t2)), where R is the state register's reset term and READ the read state with R, and bit 4 repeats that with t4 and the carry of the four lower bits.
eco/metal/fix.tcl finds the base's signals by structure, from bit 3's next-state gate (an AO32), its XOR of t3 low or XNOR of t3 (the repairs left either) and the OR3 of the window compare, and stops if the base differs from that.
The edit changes 15 nets: 7 new ones, the 6 base nets that gain or lose loads, the used flop's output and the cluster's tie net.

The 15 nets are routed in a router run of their own from the DEF, with every other net of the predictor (70,292 nets, 1.74 million shapes on predictor run 19, where the fix was first made) held as special wiring, so the router moves no other wire, and their new wiring is spliced into the edited DEF (eco/metal/route_fix.tcl and eco/metal/splice.py).
The splice compares the result with the base DEF and fails if any line outside the 15 nets differs.
The router reported no violation and no open net, and a check of the whole spliced layout found none.
The masks that change are M1 to M5 and V1 to V4, where M1 and V1 change only under the new vias to the spares' pins.
The abstract is the base's, pin for pin, so the top's own layout is unchanged, and the top with the fixed predictor is the base top's database with the fixed predictor's GDS and timing views.

Sizing
------

LQ_ENTRIES, the entries in each bank, is set after the first synthesis so that ldq_bank comes nearest 56,000 cells, within the allowed range of 24 to 56.
Loads in flight are 4 x LQ_ENTRIES.
The LQ ID's six entry bits and the 64 rows of u_pchash hold any value in the range.
The first synthesis of ldq_bank gave about 34,600 cells at 56 entries, below the planned 56,000 even at the top of the range, so LQ_ENTRIES is 56.

The sizes below are the planned first estimates, from the planned cell counts and an average placed ASAP7 cell of 0.115 um2.
A bank of the synthesized size needs less area than this, and the outline is fixed from the first placement of all levels.

Partitions
~~~~~~~~~~

A bank has 56,000 x 0.115 um2 = 6,440 um2 of cells, which at 56% is a core of 11,500 um2.
u_pchash (8.36 x 28 um, 234 um2) lies within the rounding.

The predictor has 50,000 x 0.115 um2 = 5,750 um2 of cells, which at 62% is 9,270 um2.
The eight macros add 8 x 8.36 x 42 um = 2,810 um2 and the four pin channels 4 x 5 x 42 um = 840 um2, which gives a core of about 13,000 um2.
At the die's full height of 172 um it is about 76 um wide.

Die
~~~

The partitions take 4 x 11,500 + 13,000 = 59,000 um2.
With about 15,000 um2 for the top's column, strips and channels the die is about 74,000 um2, and a 5:2 rectangle of that area is 430 x 172 um.
With a west column of 10 um and two vertical channels of 12 um, the bank columns are 430 - 10 - 24 - 76 = 320 um wide, so a bank is 160 x 72 um.
Two banks and the center channel then take 156 um of the height, which leaves 8 um for each strip.

Tracks
~~~~~~

In 12 um a channel has 250 M4 tracks (48 nm pitch) and 187 M6 tracks (64 nm pitch), which is 437 in all.
A channel or strip is planned at no more than 60% of these tracks, to leave room for repeater vias and pin access.
The center channel carries two store buses of 62 bits, the 41-bit snoop and the 48-bit training hand-off, 213 bits in all, which is 49% of its tracks.
Before the review it carried 606 bits, because the loads, the store PC hashes, the allocations and the violation records also ran through it.

A strip carries one copy of the three load buses (3 x 70 = 210 bits) and two 46-bit allocations, 302 bits at its busiest cut above the inner bank.
An 8 um strip has only 291 M4 and M6 tracks.
At 60% track use a strip needs 302 / 0.6 = 503 tracks, about 14 um.
With strips of 14 um the banks become about 68 um tall and 168 um wide, and the 5:2 outline grows to about 443 x 177 um.
The first placement decides between these two outlines.

Margins for the late change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base flow repairs hold with 8 ps of margin over the base uncertainty of 5 ps, so that the revision's 10 ps leaves few ends to mend.
Data-net transitions are repaired to the base limit of 90 ps only, and the ECO takes the rest down to 70 ps.
A port's wire that no buffer can shorten, such as an input under the predictor's south edge with no row near its pin, or an output whose route detours, is routed again in the revision at double width and spacing on M4 to M7.
At the top the hold repair is bounded by the 7% hold-buffer limit, and the ECO may use the HB cells as the base repair does.
Its 4% budget is about 2,240 instances in each bank, 2,000 in the predictor and 800 at the top, at the planned cell counts.
The 7% hold-buffer limit is about 450 um2 in a bank and 400 um2 in the predictor.

RTL freeze
----------

The RTL is frozen at commit 5ef4ccb.
From then on an RTL change needs a reason from a report, a review or a failing test, and the reason goes into its commit message.
The synthesized sizes and the outlines that the utilization targets gave are the following.

==========  ==================  ===============  =====================  ====================
Level       Synthesized cells   Registers        Outline (um)           Placed in the top
==========  ==================  ===============  =====================  ====================
ldq_bank    35,024              6,499            177.12 x 77.76         four times
ldq_pred    43,366              4,925            100.55 x 181.98        once
ldq_top     11,087 of its own   4,476            494.10 x 197.64 (5:2)
==========  ==================  ===============  =====================  ====================

The channels between partitions are 11.88 um wide, the strips 14.04 um, the dispatch strip over the predictor 13.5 um, and the west column 13.4 um.
The first outlines (bank 172.26 x 74.52, predictor 96.23 x 189.00) were sized from the first timed placement, and routed at 60.2% and 62.1%, because the clock tree and the hold and timing repairs add about 7% of cell area.
The die-area goals are 14,000 um2 for a bank, 18,300 um2 for the predictor and 98,000 um2 for the top.

A bank of 3240 sites by 280 rows has 13,773 um2 of die and is used to 56.0% of its core outside the macro, in standard cells and taps, against 56%, once its hold repair takes the HB3 and HB4 hold cells (56.1% with buffers).
Its height of 77.76 um sets the top's die height, 2 x 1.08 + 2 x 14.04 + 2 x 77.76 + 11.88 = 197.64 um, and the 5:2 outline then gives 494.10 x 197.64 um (97,654 um2).
The predictor takes the top's core height less the dispatch strip, 195.48 - 13.5 = 181.98 um (666 rows).
Its width is the most that its goal allows, 1822 sites (100.55 um, 18,298 um2), because at 1760 sites its global route overflowed beside the dispatch logic.
The west column takes the rest of the die width, 494.10 - 2 x 1.08 - 2 x 177.12 - 2 x 11.88 - 100.55 = 13.4 um, which holds the port registers' 10.8 um band. A wider bank would leave the column too narrow for the port wires (11.2 um at 3260 sites overflowed).
