==============================================================
Run 79: rebalance at global route with a non-buffering repair
==============================================================

Run 79 asks whether the setup repair without buffering (run 77) gains
on top of the rebalance of run 75. It ran ``make THREADS=4 top-grt`` in
a clone of commit 62d05aa whose ``flow/ctu_top/route.tcl`` differed in
one line, ``-skip_buffering`` on the global route stage's setup repair,
in a build folder copied from the make build of commit 8d69361 up to
its ``4_cts`` stamp. The tree, rebalance and ``repair_design`` are
therefore those of run 75, figure for figure (balance target 668.4 ps,
51 and 4 groups padded, 2,223 slew buffers). The stage took 87 min,
against 81 min for run 75, beside a detailed route on eight threads.

1 Result
========

The table below gives the stage's figures at SS beside run 75. The
repair's view is its own last line in the log, and the stage figure is
the fresh estimate after legalization and the incremental route.

.. table:: Run 79 against run 75, global route stage

   =============================================== ========== ==========
   Figure                                          Run 79     Run 75
   =============================================== ========== ==========
   Setup repair, own view, WNS (ps)                -27.8      +10.0
   Setup repair, buffers inserted                  0          86
   Setup repair, cells resized                     416        432
   Hold repair, buffers inserted                   38         40
   Stage, setup WNS (ps)                           -93.5      -43.0
   Stage, setup TNS (ps)                           -437.7     -322.5
   Stage, hold WNS (ps)                            -11.7      -12.9
   Stage, hold TNS (ps)                            -56.2      -228.4
   Hold buffers, share of cell area                4.69%      4.68%
   SLVT share                                      2.31%      2.44%
   =============================================== ========== ==========

Without buffering the repair stops at -27.8 ps on ``u_lane3/core_rst_n``,
the reset copy's long wire into lane 3, which only a buffer shortens.
The stage's worst paths then start at ``tod_next[36]_reg``::

   clk_core      -93.5     15  tod_next[36]_reg/QN -> u_playout.u_scheduler.gen_lane[1].time_valid_reg/D
   clk_core      -86.0     16  tod_next[36]_reg/QN -> u_playout.u_scheduler.gen_lane[1].release_cell_reg/D
   clk_core      -70.3     15  tod_next[36]_reg/QN -> u_playout.u_scheduler.gen_lane[1].head_valid_reg/D

Run 75 reads the same group at -40.2 ps. That register drives the
scheduler of every lane, and the repair with buffering splits its load.
The repair's view and the fresh estimate differ by at least 65.7 ps here,
against 8.5 ps in run 77 on a tree without the rebalance, so run 77's
agreement does not carry over. Hold TNS is a quarter of run 75's, but
its worst path moves little.

2 Decision
==========

The setup repair keeps its buffering. Run 79 loses 50.5 ps of worst
setup for 1.2 ps of worst hold, and the ECO on the routed top repairs
hold in any case. ``flow/ctu_top/route.tcl`` is unchanged.

3 Not checked
=============

The worst path was not reported with its clock, so whether the 65.7 ps
between the repair's view and the fresh estimate lies in the clock or in
the data was not measured. The run was not detail-routed.
