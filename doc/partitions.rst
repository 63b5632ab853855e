Partition ports
===============

The top instantiates four ldq_bank copies (u_bank0 to u_bank3) and one ldq_pred (u_pred) with no parameter override.
Sizes come from ldq_pkg. Both partitions have clk as their only clock and take rst_n as a synchronous, active-low reset driven by a register of the top's reset tree.
Each partition declares scan_en, scan_in[1:0] and scan_out[1:0]. In the RTL scan_out is 0.

Stage names follow the specification: S1 is the top's edge register of a store, load, snoop or retire transfer, S2 the top's distribution register beside the banks (in the strips for loads, in the center channel for stores, snoops, retire pointers and the squash), S3 the bank's input register, S4 the bank's search and violation register, S5 the picker and flush register.
Dispatch stages D1 to D4 are as in the specification, and D1 is the top's edge register of the accepted group.

ldq_bank
--------

==================  ===  =====  ==========================================================
Port                Dir  Bits   Description
==================  ===  =====  ==========================================================
clk                 in   1      Core clock.
rst_n               in   1      Synchronous reset, active low.
scan_en             in   1      Scan shift enable, also the clock gates' test enable.
scan_in             in   2      Scan chain inputs.
scan_out            out  2      Scan chain outputs.
ldN_valid           in   1      Load-execute write for this bank from port N (0 to 2), from S2, already qualified by lqid[1:0].
ldN_entry           in   6      Entry, lqid[7:2].
ldN_addr            in   43     paddr[45:3].
ldN_mask            in   8      Byte mask.
ldN_fwd_valid       in   1      Forwarding store valid.
ldN_fwd_rob         in   10     Forwarding store ROB ID.
stN_valid           in   1      Store check from port N (0 or 1), from S2.
stN_addr            in   43     paddr[45:3].
stN_mask            in   8      Byte mask.
stN_rob             in   10     Store ROB ID.
sn_valid            in   1      Snoop, from S2.
sn_line             in   40     paddr[45:6].
lq_head             in   7      {wrap, entry} of this bank's oldest entry not yet retired, from S2.
sq_valid            in   1      Squash, from S2.
sq_entry            in   7      {wrap, entry} of this bank's first discarded entry, from S2.
al_valid            in   1      Allocation, from the predictor's D4 register.
al_entry            in   6      Entry.
al_wrap             in   1      Wrap bit of the load's LQ pointer.
al_rob              in   10     ROB ID.
al_ssid_valid       in   1      The load found a set at dispatch.
al_ssid             in   8      Its SSID.
al_pchash           in   19     Its PC hash, written into u_pchash.
vio_valid           out  1      Violation register (S4).
vio_entry           out  6      Entry of the oldest violator.
vio_wrap            out  1      Its wrap bit.
vio_rob             out  10     Its ROB ID.
vio_ssid_valid      out  1      Its dispatch-time set valid.
vio_ssid            out  8      Its dispatch-time SSID.
vio_source          out  2      0: store port 0, 1: store port 1, 2: snoop.
vio_pchash          out  19     PC hash of the entry named by vio_entry in the previous cycle, read from u_pchash.
==================  ===  =====  ==========================================================

A load-execute write present at ldN in cycle *x* is written into its entry at the edge that ends cycle *x*, so the bank has no input register for loads.
Stores, snoops, lq_head, the squash and the allocation are registered at the bank's input (S3) at the edge that ends cycle *x*, and act in cycle *x+1*.
In cycle *x+1* the bank searches, writes the allocation into its entry and u_pchash, clears retired and discarded entries, and cancels the allocation in its input register if the squash in its input register covers it.
The violation register (S4) is loaded at the edge that ends cycle *x+1*.
u_pchash is read at vio_entry when vio_valid is set, at the edge that ends the cycle in which the violation register drives them, and vio_pchash is valid in the cycle after.

The top computes lq_head and sq_entry for each bank from the LQ pointers.
For bank *b*, with a pointer {w, e, h} of wrap, entry and bank, the bank's first entry at or after the pointer is {w, e} when b >= h, and {w, e} incremented once (with wrap at LQ_ENTRIES) when b < h.
An entry {w', e'} is retired when it is older than lq_head, and discarded when it is at or younger than sq_entry, both by wrap bit.
An entry with the same index as lq_head or sq_entry and the other wrap bit is older than it.

ldq_pred
--------

==================  ===  =====  ==========================================================
Port                Dir  Bits   Description
==================  ===  =====  ==========================================================
clk                 in   1      Core clock.
rst_n               in   1      Synchronous reset, active low.
scan_en             in   1      Scan shift enable, also the clock gates' test enable.
scan_in             in   2      Scan chain inputs.
scan_out            out  2      Scan chain outputs.
dsp_valid           in   8      Slots of the group accepted one cycle earlier, from D1 (zero when none was accepted).
dsp_load            in   8      Load slots.
dsp_store           in   8      Store slots.
dsp_pc              in   368    PCs, 46 bits a slot.
dsp_rob             in   80     ROB IDs, 10 bits a slot.
dsp_lqid            in   72     LQ pointers, 9 bits a slot.
dsp_ready           out  1      Registered. The top registers it once more to its port.
dsp_wait_valid      out  8      Wait tags, from the D4 register. The top registers them once more.
dsp_wait_rob        out  80     Wait-tag ROB IDs.
rob_head            in   10     ret_rob_head, from S1.
sq_valid            in   1      Squash, from S1.
sq_rob              in   10     First discarded ROB ID, from S1.
alN_valid           out  1      Allocation for bank N (0 to 3), from the D4 register.
alN_entry           out  6      As ldq_bank al_entry.
alN_wrap            out  1      As ldq_bank al_wrap.
alN_rob             out  10     As ldq_bank al_rob.
alN_ssid_valid      out  1      As ldq_bank al_ssid_valid.
alN_ssid            out  8      As ldq_bank al_ssid.
alN_pchash          out  19     As ldq_bank al_pchash.
tr_valid            in   1      Training hand-off, from the top's hand-off register.
tr_load_pchash      in   19     Load PC hash.
tr_store_pchash     in   19     Store PC hash.
tr_ssid_valid       in   1      Load's dispatch-time set valid.
tr_ssid             in   8      Load's dispatch-time SSID.
cfg_pred_en         in   1      CTRL.PRED_EN, clk copy.
cfg_train_en        in   1      CTRL.TRAIN_EN, clk copy.
cfg_clear_interval  in   32     CLEAR_INTERVAL, clk copy.
ev_train_done       out  1      Registered pulse: a training that decided ended.
ev_train_drop       out  1      Registered pulse: a hand-off or a training was dropped.
ev_train_stale      out  1      Registered pulse: an ended training found the dispatch-time set stale.
ev_clear_done       out  1      Registered pulse: a clear walk completed.
st_clearing         out  1      Registered level: a walk runs.
==================  ===  =====  ==========================================================

The squash at sq_valid in cycle *x* (the core's cycle *x-1*) drops every slot at or younger than sq_rob from D1 to D4 and from the D4 register as they advance at the edge that ends cycle *x*, and invalidates the LFST entries it covers at the same edge.
dsp_ready in cycle *x* decides, through the top's register, whether the group in the port's cycle *x+1* is accepted, and so whether the SSIT can be written at the edge that ends cycle *x+2*.
A group in D1 in cycle *x* addresses the SSIT at the edge that ends cycle *x*. Its wait tags and allocations are in the D4 register in cycle *x+4*.
