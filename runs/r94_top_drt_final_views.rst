==========================================================
Run 94: the top's detailed route on run 91's lane views
==========================================================

Run 94 is the detailed route stage (``5_2_route``) of the top of run 93,
the RTL of commit 7409e9e, made by ``make THREADS=12 top-route`` on cores
0 to 11 from the flow of commit 8a44e4e. Every earlier stage, the lane's
included, reported its inputs unchanged, so the route started from run
93's global route (no overflow). The thread count differs from runs 81
and 88 (eight), so its iterations do not repeat theirs exactly.

1 Result
========

The first nine iterations fell as in runs 81 and 88, in 2 h 36 min. The
router then turned to its guide-tile iterations, and in each of the two
reached one worker ran alone for about an hour while the other eleven
threads waited (iteration 10 stood at 60% with one thread busy for 55
min). The run was stopped early in iteration 11, 4 h 44 min after it
began, because six such iterations would not end within the session. From
the stage log:

.. table:: Run 94, detailed route iterations

   ============= ======= =======
   Iteration     Markers Time
   ============= ======= =======
   0             32,007  51.4 min
   1             9,614   61.6 min
   2             8,277   13.4 min
   3             1,476   9.7 min
   4             679     6.2 min
   5             408     3.9 min
   6             212     3.2 min
   7             132     3.7 min
   8             90      3.3 min
   9 (tiles)     70      65.5 min
   10 (tiles)    53      59.5 min
   ============= ======= =======

Run 81 (earlier RTL, eight threads) took 36 min for its iterations 10 to
16 and ended with 4 markers, so the single long worker is new. The 70
markers after iteration 9, from the router's report::

   Viol/Layer          M2     M3     V3     M4     M6
   CutSpcTbl            0      0      2      0      0
   EOL                  3      0      0      0      0
   Metal Spacing        0     10      0      3      0
   Short                9      8      1     13      3
   eolKeepOut           9      2      0      7      0

2 Where the markers lie
=======================

The marker report of iteration 5 (408 markers) puts them in the two strips
between the lane rows and the macro row. A quarter lie in one 20 um square
(x = 240 to 260 um, y = 160 to 180 um), the north strip between lane 2
(from y = 168.48 um) and lane 2's odd macro (up to y = 156.72 um), where run
88's markers gathered too. The next cluster (64) lies in the south strip at
x = 340 to 360 um, y = 60 to 80 um, between lane 7 (up to y = 60.75 um) and
the macros of lanes 3 and 7 (from y = 72.72 um). In the north square the
shorts join ``u_playout.gen_lane[2].egress_clock``, its clock tree net and
the core trunk's pad nets, and signal wires to ``VSS`` on M3 and M4. The
global route database puts 798 cells in the 25 um square of the south
cluster, 149 of them scan flops and 98 ``BUFx2`` pads or hold buffers.

The strips are 11.76 um high, and the playout's read pipelines, the gated
egress clocks and the trunk's pads all sit in them, so the likely cause is
cell and pin density in the strips rather than global overflow. A cap on
placement density there, or padding for the clock cells, would be judged
at global route by the congestion of these two squares; neither was tried.

3 Not checked
=============

The stage was stopped in iteration 11, so it left no database. The straps, scan enable, ECO, final report, GDS and sign-off
of the top were not run, and the long worker's region was not identified
from the router itself.
