==================================================
Run 80: trunk rule at the minimum width
==================================================

Run 80 follows run 78, which found two causes of late clock groups at the
top's global route stage. The sign-off extraction gives the trunk and lane
branches, drawn five times the minimum width on M5 to M7, the default
width's resistance, so the width bought nothing at sign-off and took M5 to
M7 tracks. And two of column 2's clock nets above the leaves were routed
mostly below M5 although their layer range is M5 to M7: on the make build
of commit 8d69361 the gate branch net ``clknet_1_1__leaf_clock_gates_2_out``
had guides of 266.8 um on M1 to M4 against 47.9 um on M5 to M7, and
``clknet_2_2_0_clock_branch_2_out`` 177.8 um against 37.0 um. Of the 680
clock nets without a register or block pin there, these two were the only
ones with more than 60 um below M5, and the rebalance's 91 pads all drove
nets of type SIGNAL, which the global route gives the signal layers.

Commit 04449da draws the rule at the minimum width on M2 and above, still
at twice the minimum spacing, and keeps the factor of five on M1, which
sets the placement estimate and carries no wire but the pin access. The
balance's pads now drive nets of type CLOCK. The tree, ``4_2_func``,
``4_cts`` and the global route stage ran by ``make THREADS=4 top-grt`` in
a clone at that commit, in a build folder copied from the make build of
8d69361 up to its placement. The tree stage repeated that build's
balance (target 569.3 ps, 66 and 55 groups padded) within 0.1 ps a pad.

1 Result
========

The estimate of the stage's own repairs gave ruled wires a fifth of their
resistance, so the stage report of 8d69361 (run 75: setup -43.0 ps, hold
-12.9 ps) is optimistic. Its database was read again with the rules taken
off, as the rebalance reads it. The table below compares the two builds
on that footing, at SS unless named, from the rebalance report and from a
scratch session on each ``5_1_grt.odb`` (global-route parasitics, the
stage's layer factors).

.. table:: Run 80 against the make build of 8d69361, global route stage

   ============================================== ============ ============
   Figure                                         8d69361      Run 80
   ============================================== ============ ============
   Latest group after the rebalance (ps)          757.0        718.6
   Group spread after the rebalance (ps)          112.8        64.8
   Mean register after the rebalance (ps)         670.2        668.6
   Port registers against the mean (ps)           -15.6, +31.0 -11.3, +33.6
   Column 2 data gate group (ps)                  724.7        664.5
   Scheduler lane 6 head gate group (ps)          757.0        686.3
   Rebalance pads                                 91           94
   Setup WNS, rule off (ps)                       -96.4        -80.1
   Hold WNS at SS, rule off (ps)                  -23.0        -19.9
   Hold WNS at FF, rule off (ps)                  -51.3        -59.8
   Setup repair, own view (ps)                    +10.0        +10.0
   Hold repair, own view (ps)                     +2.2         -6.9
   Hold buffers, share of cell area               4.68%        4.79%
   Stage time, four threads                       81 min       68 min
   ============================================== ============ ============

The latest group is now lane 3's ``clk_core`` pin with the lane's own
tree (lanes 1 to 3 at 691.4 to 718.6 ps), which the rebalance does not
pad against, since its target is the latest free branch (670.2 ps). The
two column 2 nets now run on M5 to M7, and of the 760 clock nets without
a register or block pin six have 23 to 46 um of guide below M5.

The worst setup paths start at ``tod_next`` and end in the scheduler::

   clk_core      -80.1     15  tod_next[2]_reg/QN -> u_playout.u_scheduler.gen_lane[3].head_valid_reg/D
   clk_core      -79.5     12  tod_next[30]_reg/QN -> u_playout.u_scheduler.gen_lane[0].time_valid_reg/D

The worst FF hold paths end on scan inputs of the scheduler and the
ingress grant (``lane_ing_grant[1]_reg/SI`` -59.8 ps). Both repairs end
within their margins on their own view, and the fresh estimate after
legalization and the incremental route loses 90.1 ps of setup and 52.9 ps
of hold against it, as in runs 76 and 79.

2 Decision
==========

The rule and the pad nets' type are kept (commit 04449da). On the same
estimate the stage gains 16.3 ps of setup, 3.1 ps of SS hold and 48 ps of
spread, loses 8.5 ps of FF hold, and its route is 13 min shorter. The
make build of this commit, which ends at the global route stage, is the
next top to be detail-routed.

3 Not checked
=============

The run was not detail-routed, so no figure here is extracted. The FF
hold loss against 8d69361 was not traced. ``flow/ctu_top/route.tcl`` still
takes the rules off for the rebalance's estimate, which changes nothing
now that the rule has the default width above M1, and its comment on the
ruled hops describes the old rule. The global route's reason for putting
the two column 2 nets below their layer range was not found.
