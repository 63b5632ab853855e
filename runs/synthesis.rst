First synthesis
===============

Every level was synthesized at full size (LQ_ENTRIES = 56) with ``make synth``, at SS 0.63 V 100 C, on four threads, against the functional-mode SDC of the level.
ldq_top was synthesized with ldq_bank and ldq_pred as black boxes, so its figures cover its own cells only.
Each level took under 30 s.

Results
-------

Slack is given two ways.
The estimate counts the buffers that placement will add on high-fanout nets and an estimate of the wires.
The timing at ideal clocks counts wires by fanout alone and no repair, so on the partitions it is dominated by unbuffered nets with 40 to 100 loads.
Neither includes parasitics, so both are estimates.

==========  ======  =========  ==========  ==========  ================  =====================
Level       Cells   Registers  Area (um2)  SLVT share  Slack, estimate   Slack, ideal clocks
==========  ======  =========  ==========  ==========  ================  =====================
ldq_bank    35,024  6,499      5,268       11.0%       +3 ps             -127 ps
ldq_pred    43,366  4,925      8,871       14.5%       +7 ps             -84 ps
ldq_top     11,132  4,476      1,729       4.0%        0 ps              +10 ps
==========  ======  =========  ==========  ==========  ================  =====================

Every register is an LVT DFFHQNx1 or DFFHQNx2, and the 96 instantiated clock gates of each bank are kept.
The SLVT share is well inside the 35% limit at every level.
The bank is 35,024 cells against the planned 56,000, which is why LQ_ENTRIES was raised to the top of its range.

Worst paths
-----------

==========  ==========================================  =============================================  ==================================================
Level       From                                        To                                             Where the time goes
==========  ==========================================  =============================================  ==================================================
ldq_bank    ``st0_addr_q[11]`` (S2 store address)       ``vio_ssid_valid`` (S3 violation register)     address compare over 56 entries, then the oldest-select by the age matrix
ldq_bank    ``al_wrap_q`` (S2 allocation)               ``u_age.g_row[1].g_pair[20].i_older``          one inverter drives 58 loads at 691 ps slew before repair
ldq_pred    ``d4_ssid[27]`` (D4)                        ``dsp_wait_rob[70]``                           in-group bypass of the LFST read
ldq_pred    port ``sq_rob`` (250 ps budget)              ``u_lfst.g_entry[195].rob_q``                  squash compare fanned out to 256 LFST entries
ldq_top     ``u_bank2`` pin ``scan_out[0]``             port ``scan_out[4]``                           a black-box output at its guessed 40% of the period
ldq_top     ``u_apb_core.snoop_flush_count[0]``         ``u_apb_core.snoop_flush_count[31]``           32-bit counter carry
==========  ==========================================  =============================================  ==================================================

The bank's search and the predictor's bypass have under 10 ps of margin by the estimate, so the layout of both partitions must keep their registers close and repair the fanout nets early.

Changes during the run
----------------------

The bank was first synthesized at 48 entries, while its RTL was still in the working tree.
That run chose flops of all three thresholds (5,206 RVT, 152 SLVT and 57 LVT).
RVT and SLVT flops are now barred, so that the flops and the clock tree share the first threshold named.

With LVT flops the estimate charged the clock tree's latency (141 ps) to every port path, although the port budgets count from the mean clock arrival, at which the tree cancels.
The bank's output ``vio_entry`` then missed by 26 ps on a path of one flop and one inverter.
The clock latency is now set to zero for synthesis only.

============================  ===============  ===============  ===============  ===============
Bank                          Mixed flops      LVT flops        Latency zero     56 entries
============================  ===============  ===============  ===============  ===============
Cells                         29,047           29,210           29,427           35,024
Worst slack, estimate         +3 ps            -26 ps           +10 ps           +3 ps
Worst path                    search           ``vio_entry``    search           search
============================  ===============  ===============  ===============  ===============

Partition port budgets
----------------------

The partitions' budgets are derived from the top's stage plan in the specification (sections Pipelines, Placement and Die).
An input comes from a register of the top and crosses a strip or a channel with no logic.
An output goes to a register of the top, sometimes through the top's logic, which is given its own allowance.
Where a partition drives another partition directly (the allocation), the usable period is split evenly after the top's wire.

The figures below were taken at SS from the kit's Liberty with the timer:

=========================================  =============================================================
Figure                                     Value
=========================================  =============================================================
LVT flop clock-to-output (DFFHQNx2)        66 ps
LVT flop setup (DFFHQNx1)                  8 ps, taken as 10 ps
Repeated wire, BUFx12f every 150 um        35 ps cell and 43 ps wire on M4 (20 ohm/um, 0.19 fF/um), 0.5 ps/um
fakeregfile_64x64 read, 10% derate         240 ps
Usable period                              900.9 - 27 = 874 ps
=========================================  =============================================================

The distances come from the planned die of 430 x 172 um, banks of 160 x 72 um and a predictor 76 um wide.
They are planning figures and must be checked against the top's first placement.

=========================  ====  ========================================================  ======================  ======
ldq_bank ports             Dir   Source or destination at the top, route                   Derivation              Budget
=========================  ====  ========================================================  ======================  ======
ld*, st*, sn_*             in    S1 in the west column or south strip, up to 340 um         66 + 170                250 ps
lq_head, sq_*              in    S1 retire registers, up to 340 um                          66 + 170                250 ps
al_*                       in    predictor D4 register, up to 345 um (175 ps)               (874 + 175) / 2         525 ps
rst_n                      in    reset tree register, up to 340 um                          66 + 170                250 ps
vio_* record               out   picker at the crossing (20 um), S4 80 um north             10 + 540 + 40 + 10      600 ps
vio_pchash                 out   hand-off register at the crossing, 4:1 select              see below               450 ps
=========================  ====  ========================================================  ======================  ======

The violation record leaves the bank from its S3 register, so the bank keeps 274 ps for the register and its output buffers, and the picker gets 540 ps.
vio_pchash comes straight from u_pchash, which needs 270 ps with its output buffer.
The budget of 450 ps leaves the bank 424 ps and the top 430 ps for 80 ps of wire, select and setup.

=========================  ====  ========================================================  ======================  ======
ldq_pred ports             Dir   Source or destination at the top, route                   Derivation              Budget
=========================  ====  ========================================================  ======================  ======
dsp_* inputs               in    D1 at the east end of the north strip, 60 um, fanout       66 + 30 + 20            120 ps
rob_head, sq_*             in    S1 retire registers along the north strip, up to 350 um    66 + 175                250 ps
tr_*                       in    hand-off register at the crossing, 175 um east             66 + 88, rounded up     175 ps
cfg_*                      in    clk copies of the settings in the south strip, 250 um      66 + 125                200 ps
rst_n                      in    reset tree register                                        as the bank             250 ps
dsp_ready, dsp_wait_*      out   the top's output registers beside the predictor, 60 um    30 + 20 (gate) + 10     75 ps
al*                        out   the banks' S2 registers, up to 345 um                      (874 + 175) / 2         525 ps
ev_*, st_clearing          out   event registers in the south strip, 250 um                 125 + 10                150 ps
=========================  ====  ========================================================  ======================  ======

The scan ports of both partitions take the top's budget for any other port (450 ps), and every port takes 5 ns in the shift mode.
The budgets are not locked, so they can move once the top's placement gives the real distances.

Early sign-off
--------------

``make early`` was run on each synthesized netlist.
All three levels end PARTIAL with lock, sdc, constrained and exceptions passed, and no early row in signoff/pending.
Before the partitions' configurations gave their port budgets and the macros' 10% derate, the bank's run failed sdc on both, which showed that the check reads the budgets.
At ldq_top the partitions had no Liberty at that time, so paths into and out of them, and whether the crossing exceptions match paths inside them, were not judged.
The partitions' placed DEFs have since been judged too, and pass with their taps.
Now that the partitions' slow and fast views exist, the top's run stops with an error until their typical views (``build/NAME/NAME_typical.lib``) are written as well, because the kit's corners include TT.
On the final top netlist, with the partition views left out of a scratch copy of the configuration, the four checks pass.
The scan chains are not stitched, so the scan inputs and outputs were not judged either.
