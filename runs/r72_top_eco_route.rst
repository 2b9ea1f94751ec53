=====================================================
Run 72: where the top's ECO route spends its time
=====================================================

Run 72 asks why the detailed route of the top's ECO (run 69) could not
finish, and whether its access and route steps can be changed so that it
ends without markers in much less time. Every session started from run
69's ``6_1_eco_shift.odb`` or ``6_1_eco_access.odb`` (``flow/eco.tcl`` of
commit 3801858) in a scratch folder, read run 69's lane views, and ran
OpenROAD 26Q2 on four threads, one session at a time, beside other jobs at
a load of about 7 on 15 cores. The first iteration was logged for each
worker box (debug group ``autotuner``), which does not change the route:
on run 69's access database it left the same marker counts as run 69's
route on eight threads.

The repair steps of run 69 added 1,140 cells and resized 231, so 2,687
nets lost their wires, besides the 63 nets of the scan enable stage that
reach the ECO unrouted. The access step released 882 more at gcell edges
(the DRT-1231 workaround of run 38), so 3,632 nets were to be routed
against 52,424 that kept their wires.

Where the time goes
-------------------

With routed nets present the router runs its first three iterations in
its incremental mode. The first of them makes a worker for each of the
top's 6,670 boxes of 7 by 7 gcells (0.57 um each), and each worker builds
every net, pin and supply shape in its box. Run 69's first iteration took
49 min 35 s on eight threads, against 46 min 50 s for the first iteration
of the top's own detailed route, which routes every net. The later
iterations visit only boxes with markers.

The markers do not set a box's time. The table below gives the workers of
the first iteration on run 69's access database by the markers left in
their box.

.. table:: Run 72, first iteration of run 69's ECO route by box, four threads

   ====================== ======= ================ ===========
   Box at its end         Workers Mean worker time Worker time
   ====================== ======= ================ ===========
   empty (macro or lane)  2,325   0.0 s            0 s
   no marker              2,230   7.3 s            16,236 s
   1 to 4 markers         900     4.0 s            3,576 s
   5 or more markers      1,215   6.0 s            7,258 s
   ====================== ======= ================ ===========

The boxes that ended without a marker took the longest, and the first
iteration took 1 h 54 min on four threads (7 h 32 min of processor time,
against 6 h 23 min on eight threads in run 69). Whatever the access step releases, the ECO route on four
threads cannot come near 75 min while the router sees the whole top.

The first iteration's markers
-----------------------------

The router printed for the first iteration::

   [INFO DRT-0199]   Number of violations = 17483.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    290      0    375      0    231      0     68      0
   EOL                  0    214      0    225      0    206      0     74      0     79      0      7
   Metal Spacing       66    376      0    447      0    123      0     97      0    138      0     20
   Recheck              5   1933      0   1345      0    604      0    467      0    228      0     64
   Short                0   1861     96   1401     24    764     69    734     55    830      6    143
   eolKeepOut           0   1236      0    859      0    900      0    375      0    424      0     24

The marker report of that iteration was sorted by the nets in each marker.
The table below gives the result.

.. table:: Run 72, markers of run 69's first iteration by their nets

   ========================================== =======
   Nets in the marker                         Markers
   ========================================== =======
   a released net                             3,156
   a net of the repair and an untouched net   7,524
   a net of the repair alone                  5,601
   a net of the repair and VDD or VSS         604
   two nets of the repair                     498
   untouched nets only                        100
   ========================================== =======

Unlike the lane's (run 68), the top's markers come mostly from the
repair's own 2,750 nets, which the incremental iterations route between
wires that they may not move. Only 331 of the 882 released nets appear in
a marker, in 18% of the markers.

The release at gcell edges
--------------------------

The released nets are the routed nets with a wire along a pin above M1
across a gcell edge. The table below sorts the 882 nets of run 69 by kind.

.. table:: Run 72, nets released at gcell edges in run 69

   ================================= ====
   Kind                              Nets
   ================================= ====
   unnamed logic nets                549
   lane ports                        174
   SRAM read data                    128
   scan enable tree                  17
   clock nets                        5
   other named nets                  9
   ================================= ====

An access session that released nothing gave the route 2,750 nets. Its
first iteration kept the pace of run 69's and left 8 to 12% fewer markers
(2,214 and 3,611 at 20% and 30% of the workers, against 2,411 and 4,086).
After 40 min 20 s, at 40% of the workers, it stopped with::

   [ERROR DRT-1231] Pin u_ingress_arbiter.data_q\[664\]_reg/SE does not have access point

which is run 38's error on a scan flop's SE pin. The release is still
needed with OpenROAD 26Q2.

Route with held nets
--------------------

The held-net route of run 68 (its patch applied to the current
``flow/eco.tcl``) was run on the top. Its access session found 7,662 cells
on the nets to route, released 140 nets at gcell edges, kept 16,394 routed
nets in the route (nets over those cells on M1 or M2, and nets on ports)
and held 36,772, in 255 s. The first pass routed 2,890 nets. Its first
iteration reached 20% of the workers in 14 min 2 s, against 20 min 50 s
for run 69's access database, with 2,276 markers, and it was stopped
there. On the lane the same rule kept 5% of the routed nets. On the top
the repair's nets reach 7,662 cells spread over its logic, so a third of
the nets stay in the route and the first iteration is only about a third
shorter. Its rule check was not reached.

Result
------

The table below compares the routes of the top's ECO.

.. table:: Run 72, the top's ECO route before and after

   ============================ ============== ============== ==============
   Figure                       Run 69 access  No release     Held nets
   ============================ ============== ============== ==============
   Access session               128 s (8 thr.) 236 s          255 s
   Nets to route                3,632          2,750          2,890
   Routed nets in the route     52,424         53,306         16,394
   First iteration, 20% of      20 min 50 s    20 min 0 s     14 min 2 s
   workers
   Markers at 20%               2,411          2,214          2,276
   First iteration              1 h 54 min     stopped by     stopped at 20%
                                               DRT-1231 at
                                               40%
   Markers after it             17,483         -              -
   Peak memory                  18.5 GB        16.9 GB        17.2 GB
   ============================ ============== ============== ==============

All three ran on four threads except run 69's access session. No change
reached zero markers, so ``flow/eco.tcl`` is unchanged.

Not done
--------

No route of the top's ECO ran to its end, so this run gives no routed ECO
database, timing report or sign-off figure. Run 69's access database was
routed through its first iteration only, and the route without the
release and the held-net route were stopped early, so their marker counts
are partial. The held-net route's rule check did not run on the top, and
its failure on a bad input was seen only on the lane (run 68). Release
rules narrower than run 38's, for example one that keeps the lane and SRAM
port nets routed, were not tried. The times were taken beside other jobs,
so differences within about 10% are not told apart.

Decision
--------

The release at gcell edges stays. Neither change shortens the first
iteration enough, because the router visits every box of the top and the
boxes' time does not follow their markers. An ECO route of the top under
about 75 min needs fewer or more local changes from the repair, or more
threads for this one session, rather than another access rule.
