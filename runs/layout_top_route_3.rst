First clock tree of the top
===========================

Run 16 built the top from the routed partitions' views: bank layout run 4 and predictor layout run 6, each view written in a session of one corner from constraints without set_driving_cell.
The placement met the functional clock with +40.0 ps.

Scan enable in the layout mode
------------------------------

The layout mode leaves scan_en free, so that hold is repaired on the shift paths.
Its setup was then timed at the functional period into every partition's scan_en pin, and the first try of this run ended at -1,027 ps on those paths alone.
scan_en is constant in the functional mode and has 10 ns in shift, so the layout mode now drops its setup check (a setup-only false path that sign-off never reads, since its modes are func and shift).

Clock tree
----------

The tree balances the top's registers against the partitions' own insertion delay (212 to 286 ps in the bank's model), so the partitions' clock pins sit near the root and the top's registers come 150 to 466 ps after the source.

.. code-block:: text

   [INFO CTS-0901]  Latency 150.2 - 465.8 ps, skew 315.5 ps, largest slew at a register 60.4 ps, wire 10326 um
   s1_ldx_addr[60] to u_dist3.ld_addr_q[60]        slack -161.86
   s1_ldx_mask[22] to u_dist1.ld_mask_q[22]        slack -135.95

After the tree the worst paths are the load buses from the S1 registers in the west column to the far banks' S2 registers.
They carry about 30 BUFx3 in a row over 370 um, each with 0.6 to 1.5 fF of load, which the slew repair after the tree added, and the launching register is clocked 67 ps after the capturing one.

Global route
------------

The global route after the tree stopped with 9% of the die over capacity:

.. code-block:: text

   9% of the die asks for more than detailed routing can fill, up to 828% near (12.5, 101.5) um.
   With 31895 tracks over 115% and 16127 gcell edges short of free tracks

.. image:: ldq_top_congestion_run16.png
   :width: 640px

The overflow lies where the store buses turn from the west edge into the center channel, and in horizontal wires over the west banks, where the top has only M7, a vertical layer.
The placement runs of the top's second route record reached 4% with the placed partitions' views and no tree. The tree and the repairs after it added 5,000 cells, most of them in the west column.

Not done
--------

The top was not routed, so it has no GDS, no final netlist or parasitics, no flat timing and no hand-off views in this run.
The causes to take on next are the repair's buffer chains on the long S1 to S2 nets (a repair after the tree that keeps the placed repeaters), the west column's width for the port registers and their buffers, and routing guides that keep horizontal wires in the channels.
