First routed top
================

Runs 17 to 23 took the top from its first clock tree to a routed design with no router violation.
They were built on the partitions of bank run 5 and predictor run 7, whose outlines were changed for the utilization targets (bank 3200 x 288 sites, predictor 1696 x 732).
The 5:2 outline ties the die width to the height, so the taller banks widened the west column from 11.2 um to 35.3 um.

===  ==========================================================  ==========  ==========  ========  ======  ===============
Run  Change                                                      After tree  Global rte  Routed    Cells   Route
===  ==========================================================  ==========  ==========  ========  ======  ===============
16   earlier outline, clock pin under the predictor              -161.9 ps   not run     not run   38,750  9% of die over
17   new partition outlines, west column 35.3 um                 -159.1 ps   not run     not run   39,455  not run
18   clock pin under the bank channel, M5 wire estimate          -41.7 ps    -98 ps      not run   35,504  9% over (1248%)
19   narrow west fence with port buffers, no crosstalk buffers   +27.6 ps    -508.4 ps   not run   35,337  2% over (309%)
20   APB pclk fence above the south strip                        +11.7 ps    -38.2 ps    not run   25,804  closes
21   run 20 routed                                               +11.7 ps    -38.2 ps    +1.9 ps   26,591  0 violations
22   core-strap supplies, nets named apart from instances        +30.6 ps    +9.5 ps     +22.1 ps  32,097  0 violations
23   clock tree aims at 48 ps of slew                            +11.9 ps    -41.5 ps    +3.4 ps   31,562  0 violations
===  ==========================================================  ==========  ==========  ========  ======  ===============

Clock tree
----------

With the clock pin under the predictor (run 17) the tree had twelve levels and put the west column's registers 533 ps after the source.
The partitions' clock pins come early by their own insertion delay (209 to 256 ps in the bank's model, about 270 ps in the predictor), and the top's registers are balanced against the latest of them.
The clock now enters under the bank channel, which leads straight to the crossing where the four banks take their clock, halfway between the west column and the predictor.
After the tree of run 21 the top's 4,174 register clock pins lie within 16.8 ps of their mean at SS (414 ps).

Buffer chains on the load buses
-------------------------------

The S1 to S2 load paths carried 20 to 25 buffers in a row, many with 1 to 2 fF of load:

.. code-block:: text

   load_slew105156/Y (BUFx3_ASAP7_75t_SL)   1.29 fF
   load_slew105333/Y (BUFx3_ASAP7_75t_R)   15.19 fF   84.5 ps slew
   load_slew105252/Y (BUFx3_ASAP7_75t_R)    1.08 fF

Two causes were found.
The platform's wire estimate has M2's resistance (32 ohm/um), while the top's long wires lie on M4 to M7, so the top's estimate now takes M5 (19 ohm/um).
The west column's fence covered the whole column and took only the port registers, so their port buffers and every repeater behind them stood in the center channel's mouth, and each port wire crossed the column twice (1248% over at (36.5, 107.2) um in run 18).
The fence is now a 10.8 um band along the edge, the port buffers join the fence of the registers that they serve, and the rest of the column holds the repeaters.
After the tree the top went from -159.1 ps to +27.6 ps, with 4,000 fewer cells.

Crosstalk buffers
-----------------

In run 19 the repair at global route inserted 9,298 buffers in 8,824 nets, 4,244 of them reported as wires into or over the partitions that need sharper edges.
No limit of the specification asks for that, so the top's floorplan turns that part of the repair off.
The same repair then added 3,297 buffers, for 771 slew violations.

Predictor channel
-----------------

Every net between the predictor and the rest of the top passes through the 11.88 um channel west of u_pred and the east ends of the strips and the center channel.
In run 19 the second global route was 309% over at (395.6, 18.2) um, where the APB register fence sat at the channel's south end, across the predictor's allocations into the south strip.
The fence now stands above the south strip and below the clk-side APB fence, and the global route after the repair closes (run 20).
Run 19's routed trial from the crowded global route ended with 13,447 router violations and was not kept.

Hold buffers
------------

After the tree, hold repair with BUFx3 as its smallest buffer took 7.4% of the cell area (3,395 buffers) against the limit of 7%.
The output ports of the load-result bus and the wait tags (320 and 66 endpoints at global route) need the most, since their budgets count from the mean arrival of the registers.
Hold repair may now use the HB cells, and the routed top has 6.77% (3,724 buffers, 276.1 of 4,078.8 um2).

Routed top
----------

Run 21 routes with no router violation, no unrouted net and no unconnected supply pin.
The flow's own extraction gives +1.9 ps setup and +9.7 ps hold; the worst path runs from u_bank2/vio_rob[4] to the picker's pending register.
Run 21's report listed 209 pins over the 90 ps transition limit (168 in run 22), 85 of them at the dispatch port buffers: the port wires cross u_pred on M6 and M7 with no room for a repeater (up to 146 ps at dispatch_port_255/A).

Run 21's whole sign-off run found three faults that the flow had not shown:

.. code-block:: text

   fail connected/VDD: 178 pins and shapes are cut off: u_bank2/VDD, u_bank0/VDD, ...
   fail SS: 1018 of 28554 loaded nets have no or partial parasitics: dispatch_port_0, ...
   ERROR: Cannot add cell `\dispatch_port_0' because a signal with the same name was already created

Each partition had a grid of its own whose straps ran beside the core's M7 straps and never met them, so every partition supply was an island.
The partitions' pins now connect straight to the core straps over them, and the floorplan runs check_power_grid on both supplies.
The dispatch buffers and the strip split buffers had nets of their own names, which the sign-off netlist reader refused, and these nets are now named apart.
Run 22 is the top routed again with both fixes.
Its clock pins in the APB fence in the predictor channel then had 68.2 ps of slew at typical after routing, against 60 ps, so the top's tree aims at 48 ps in run 23 (50.9 ps routed).

Flat timing of run 22 with bank run 5 and predictor run 7 (make flat):

.. code-block:: text

   func slow setup_ps 0.4 hold_ps 18.9
   func fast setup_ps 234.8 hold_ps 9.0
   func slow u_bank2 boundary_setup_ps 22.3
   func fast u_bank0 boundary_hold_ps 34.2
   PASS flat timing func: 0 negative figures
   shift slow setup_ps 385.5 hold_ps 18.9
   shift fast setup_ps 623.2 hold_ps 9.0
   PASS flat timing shift: 0 negative figures

The project checks on run 22 passed scan shift through 13 chains, reset, SLVT (8.8%), hold buffers (6.75%) and channels (11.88 um), and failed the clock-pin slew (68.2 ps).
On run 23 the clock check passes (18.7 ps from the mean at SS, 50.9 ps of slew at typical) and the hold buffers are 6.28% (3,808 buffers, 266.1 of 4,236.6 um2).
The flat timing above was run on run 22 and not repeated on run 23.
The whole sign-off run of run 23 is in the sign-off excerpts.
