==============================================
Run 83: lane mux scan inputs fed from the trunk
==============================================

Run 83 takes run 78's tree trial, the lane muxes' scan inputs on scan
buffers fed from the trunk one or two trunk buffers ahead of their lane's
branch in columns 1 to 3, through the global route stage on top of run
80's flow. Commit 68fccc0 carries the trial's tree change of run 78 with
its setting kept in ``flow/ctu_top/clock.tcl``. The tree, ``4_2_func``,
``4_cts`` and global route stages ran by ``make THREADS=4 top-grt`` in a
clone, from the placement of the make build of 8d69361, beside the ECO
route of run 81 on eight threads. The tree stage named the target as in
run 78 (``balance target 535.4 ps from lanes_3``).

1 Result
========

The table below compares the stage with run 80 at SS, on the stage's
own estimate, which now gives the trunk its default width.

.. table:: Run 83 against run 80, global route stage

   ========================================== ============ ============
   Figure                                     Run 80       Run 83
   ========================================== ============ ============
   Rebalance target, latest free branch (ps)  670.2        641.2
   Mean register after the rebalance (ps)     668.6        642.8
   Lane pins with the lane's tree (ps)        664.7 to     632.3 to
                                              718.6        664.4
   Latest group after the rebalance (ps)      718.6        725.5
   Group spread after the rebalance (ps)      64.8         104.6
   Registers, mean / latest, stage end (ps)   636.7 /      607.7 /
                                              760.3        672.6
   Setup WNS / TNS (ps)                       -80.1 /      -114.5 /
                                              -1,777       -1,054
   Hold WNS / TNS (ps)                        -59.8 /      -23.6 /
                                              -9,151       -392
   Worst slew (ps)                            500.1        787.4
   Hold buffers, share of cell area           4.79%        5.07%
   Stage time, four threads                   68 min       53 min
   ========================================== ============ ============

The lanes now arrive within 23 ps of the target, and the stage's latest
register is 87.7 ps earlier. Column 2's gate groups are late again
(scheduler lane 2 and lane 6 head gates 725.5 and 722.7 ps, column 2's
data gate 705.3 ps), as in run 81, whose column 2 clock nets run 82 found
below their layer range, and the worst setup paths end on those gates'
enables::

   clk_core     -114.5     13  u_playout.phase_reg/QN -> u_playout.gen_column[2].u_gate_data.u_icg/ENA
   clk_core      -85.3     12  u_playout.phase_reg/QN -> u_playout.u_scheduler.gen_lane[6].u_gate_head.u_icg/ENA

The worst slew pins are ``place18057/A`` and ``place18060/A`` (787.4
and 772.9 ps) and the input of ``clock_pad_260`` (581.9 ps), a clock
pad.

2 Decision
==========

The change is kept (commit 68fccc0): it lowers the insertion and the
lanes' offset, which the flat limits need, and cuts hold TNS to under a
twentieth, while the late column 2 gates, whose cause run 82 describes,
set its worst setup. The make build of this commit, which ends at the
global route stage, is the next top to be detail-routed; the build of
run 80 stays at hand, and reverting 68fccc0 returns the flow to it.

3 Not checked
=============

The run was not detail-routed. The slow input of ``clock_pad_260`` and
the slew of ``place18057`` were not traced, and the scan buffers are not
kept clear of the M5 straps as the trunk buffers are (run 78).
