============================================
Run 82: clock nets below their layer range
============================================

Run 82 asks where the global route stage puts two of column 2's clock
nets below M5, although every clock net without a register pin has the
layer range M5 to M7 (``clock_layers``). It reads the guides of
``clknet_2_2_0_clock_branch_2_out`` and
``clknet_1_1__leaf_clock_gates_2_out`` at three points: after the stage's
full global route alone (a scratch session on run 80's ``4_cts.odb``
with the stage's settings, on two threads), and at the end of the stage
in runs 80 and 81. Guide lengths are the longer side of each guide box,
summed by layer, in um.

1 Result
========

The table below gives the guides of the first net, which drives nine
leaf buffers over 66 by 41 um north of the trunk in column 2.

.. table:: Run 82, guides of clknet_2_2_0_clock_branch_2_out (um)

   ============================== ===== ===== ===== ===== ===== =====
   Point                          M1    M2    M3    M4    M5    M6
   ============================== ===== ===== ===== ===== ===== =====
   Full route alone (run 80 tree) 5.7   5.7   5.7   88.4  124.3 20.5
   End of the stage, run 80       5.7   22.8  58.1  50.2  156.7 26.2
   End of the stage, run 81       5.7   45.6  75.8  50.7  31.4  5.7
   ============================== ===== ===== ===== ===== ===== =====

The full route leaves both nets' vertical runs on M5 and most of their
horizontal runs on M4, one layer below the range, with M1 to M3 for the
pin access only. The second net reads M4 116.8, M5 110.6 and M6 22.8 um
there. The later incremental routes of the stage (the rebalance's pads,
the repairs and the legalization after them) move runs onto M2 and M3,
more so in run 81, whose rebalance pads drove signal nets. At FF the
wire of the first net makes ``clkbuf_leaf_4_clock_branch_2_out`` read
170.3 ps in run 80, which sets its worst hold path
(``lane_ing_grant[1]_reg/SI``, -59.8 ps).

The only horizontal layer in the range is M6, which the macro band's
buses use (section 11.6 of the specification keeps M6 free of straps
there for them). The full route took no overflow, so the router took M4
for these runs rather than report congestion on M6.

2 A clock range of M4 to M7
===========================

The global route stage of commit 68fccc0 ran by hand in a scratch clone
with ``clock_layers`` set to M4-M7, on run 83's ``4_cts.odb``, on four
threads, and was stopped in its repairs. Its rebalance read a target of
759.3 ps against 641.2 ps in run 83, a mean register of 763.7 ps against
642.8 ps, and column 2's scheduler lane 2 head gate at 773.6 ps after the
full route and 853.3 ps after the rebalance's incremental routes. With M4
in the range the router takes it for many more clock runs, whose
resistance is 1.7 times M6's, so the range stays M5 to M7.

3 Not checked
=============

Why the router leaves the range for these nets, whether the incremental
route applies the clock layer range, and what a lower M6 adjustment would
do were not found. No flow file was changed.
