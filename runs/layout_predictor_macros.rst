Predictor macro access and the D2 path
======================================

The eight SSIT macros stand in two rows of four at the north and south ends of ldq_pred, flush with its east edge.
In each row two pairs face their pins across a 5 um pin channel. The north row is MY, R0, MY, R0, and the south row is its mirror about the middle, R180, MX, R180, MX, so that every macro's read data (rd_out, the low 16 um of the macro) is at the end nearest the LFST.

The router's pin access on the placed predictor found an access point for every pin:

.. code-block:: text

   #scanned instances     = 67844
   #access points         = 58998
   #stdCellPinNoAp        = 0

The worst D2 paths, from an SSIT read to the D3 register, at the slow corner with ideal clocks:

.. code-block:: text

   u_ssit4.u_macro/clk -> rd_out[27]      239.8 ps
   wire to d3_row[155]$_DFF_P_/D           47.4 ps (21.9 fF)
   arrival 287.2 ps, slack +557.2 ps

The macros' timing is an estimate, because the kit gives a typical view only.
The 22 fF on rd_out shows that the D3 registers stand up to about 100 um from the macros, which costs nothing at this slack.
The pin channels' rows are kept at 40% density to leave room for the hold buffers that the macros' inputs will need.
