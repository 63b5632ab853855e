Partition outlines from the first placement
===========================================

The first bank and predictor outlines were sized from the synthesized area after the scan swap, at the planned utilization (56% and 62%).
Both placed with positive slack, but timing-driven placement and its repair grew the standard-cell area by 18% (bank) and 30% (predictor), so the placed utilization reached 67% and 75%.
The outlines were then fixed from the placed area, so that the placed utilization is near the plan and the free area stays for the clock tree, hold repair and the late change.

=========  ====================  =====================  =====================  =====================
Level      First outline (um)    Placed cell area       Fixed outline (um)     Placed utilization
=========  ====================  =====================  =====================  =====================
ldq_bank   159.08 x 67.50        6622 um2, 67%          172.26 x 74.52         57%
ldq_pred   86.72 x 174.96        8043 um2, 75%          96.23 x 189.00         64%
=========  ====================  =====================  =====================  =====================

The bank core is 3150 sites by 268 rows, (6622 + 269) / 0.56 = 12,305 um2.
The predictor core is 1742 sites by 692 rows, (8043 + 2809 + 40) / 0.62 = 17,568 um2, and its height is the top's core height.
The top is then 2 x 1.08 + 2 x 14.04 (strips) + 2 x 74.52 + 11.88 (center channel) = 191.16 um tall and 2.5 times as wide, 477.90 um.
Across, 1.08 + 11.23 (west column) + 2 x 172.26 + 11.88 + 11.88 + 96.23 + 1.08 = 477.90 um.
The strips are 14.04 um because each carries about 300 bits (three load buses and two allocations), 59% of the 511 M4 and M6 tracks there.

=========  ==========  ==========  =========  ==========  ==========
Level      WNS (ps)    TNS (ps)    Hold (ps)  Cells       Early run
=========  ==========  ==========  =========  ==========  ==========
ldq_bank   +22.6       0           -2.9       50,250      PARTIAL
ldq_pred   +24.7       0           -3.0       64,450      PARTIAL
=========  ==========  ==========  =========  ==========  ==========

Slack is at the slow corner with ideal clocks. Hold is read at the slow corner only, and the fast corner was not run.
The macros have typical views only, so the paths through them are estimates.
IR drop, routing and the clock tree were not run.
