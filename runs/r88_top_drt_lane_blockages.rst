=================================================
Run 88: the top's detailed route after run 87
=================================================

Run 88 is the detailed route stage (``5_2_route``) of the top of run 87,
the RTL of commit 7e79d80, made by ``make THREADS=8`` from the flow of
commit 26de62f. It started from run 87's global route and was stopped by
the end of the session at the start of its eighth optimization iteration,
3 h 20 min after it began, so it left no database. The RTL has changed
since (the transmit side's loss measure and the configuration response
queue), so the route is not taken further, and the next top run starts
from synthesis.

1 Result
========

The markers fell in every iteration, as run 81's did, and iterations 0 and
1 took 77 and 81 min. From the stage log:

.. table:: Router markers by iteration

   ========= ======= ======= ======= ======= ======= ======= ======= =======
   Iteration 0       1       2       3       4       5       6       7
   ========= ======= ======= ======= ======= ======= ======= ======= =======
   Markers   29,353  8,042   6,549   1,133   511     240     153     117
   ========= ======= ======= ======= ======= ======= ======= ======= =======

The 117 markers of iteration 7, from the router's report::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M6     V6     M7
   CutSpcTbl            0      0      0      4      0      2      0      1      0
   EOL                  5      0      1      0      0      0      0      0      0
   Metal Spacing        4      0      5      0      1      0      0      0      4
   Recheck              4      0      2      0      0      0      0      0      0
   Short               23      1      6      1      7      0     10      0      0
   eolKeepOut          21      0      3      0     12      0      0      0      0

The last written marker report (iteration 5) puts 91 of its markers in one
20 um square at x = 240 to 260 um, y = 160 to 180 um, where the north strip
meets lane 2. Ten M6 shorts and a V6 cut spacing there belong to one net
(``net24432``), whose M6 wire at x = 261.2 to 261.9 um, y = 185.7 to 213.0
um runs over lane 2 against the lane's own M6 obstructions and the power
straps. So the detailed router does see the lane's full M6 and reports the
overlap, but the global route, which had only the thinner M6 blockages,
led that net across the lane there.

2 Not checked
=============

The route was stopped before it finished, so its final marker count, the
ECO and the sign-off items are unknown, and why the global route put
``net24432`` over lane 2 was not traced.
