===========================================================
Runs 29, 30 and 33 to 37: the top's global route and timing
===========================================================

Runs 29 and 30 are diagnostic global routes (three congestion iterations)
of run 26's placed top on the routed lane's abstract, on four threads.
Runs 33, 35 and 37 are the top's own flow at commits 22609b2, dba4640 and
the commit of this record, on eight threads, from run 26's floorplan and
placement scripts (47,140 cells after the tree, against 47,142 in run 26). Runs 34 and 36 are probes on
run 33's databases in a scratch folder, on four threads.

Layer reserves
--------------

Run 27 left 2,715 overflow, nearly all of it horizontal (M6 1,222, M4 664,
M2 425), while M7 carried 4.9% of its capacity and M5 23%. The lane's
reserves (M2 0.50, M3 0.35, M4 0.15, M5 to M7 0.10) serve a block at 64%
utilization. The top's own cells cover 7.4% of its core, so its pin access
needs far less of M2 and M3.

.. table:: Diagnostic global route of run 26's placement by reserves

   ==== ========================================= ========= ====== ====== ====== ==========
   Run  Reserves M2, M3, M4, M5, M6, M7           Overflow  M2     M4     M6     North strip
   ==== ========================================= ========= ====== ====== ====== ==========
   27   0.50, 0.35, 0.15, 0.10, 0.10, 0.10        2,715     425    664    1,222  665
   29   0.25, 0.20, 0.10, 0.10, 0.05, 0.05        1,092     292    173    422    368
   30   0.15, 0.15, 0.05, 0.05, 0.00, 0.00        170       65     53     29     117
   ==== ========================================= ========= ====== ====== ====== ==========

Most of what run 30 leaves lies in the north strip at x = 240 to 280 um,
where lane 2's egress bus runs from its pin channel (x = 227 to 237 um) to
the lane's egress pins (x = 248 to 260 um). Run 30's reserves went into the
flow. Run 33's route, with fifty congestion iterations, then ended clean
after 18 of them in 11 minutes::

   Total          7684053       1836383           23.90%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:11:12

Timing on routed wires
----------------------

With global-route parasitics the placed timing fell apart. Before repair
run 33 read clk_core setup at -243.8 ps (TNS -23,679 ps) and hold at
-45.4 ps. The worst paths were long nets that the router had detoured, for
example from ``lane_time[8]_reg`` to lane 3's ``tod_time[8]`` pin, where
one BUFx2 drove 67.5 fF with 1,168 ps of slew at the pin. Repair met setup
at +10.3 ps by its own figures, then hold repair went from -45.4 ps to
-7.0 ps with 190 buffers. After the incremental route that closes the
repair, the same database read setup -94.6 ps and hold -39.3 ps.

Run 34 routed run 33's database again in full and read -91.3 ps and
-34.3 ps, so the figures after the incremental route were not an artefact.
The repair's new nets had not been repaired electrically (a rebuffer net of
57.1 fF and 508 ps of slew), and 87 scan-enable pins were over the slew
limit because ``repair_design`` leaves nets under case analysis alone. A
second electrical and setup repair on that route took setup to -13.1 ps.

Each full route moves the detours to other nets. Run 34 went on from the
second repair:

.. table:: Run 34, timing at SS and FF on global-route parasitics

   ============================================== ============ ===========
   Step                                           Setup (ps)   Hold (ps)
   ============================================== ============ ===========
   run 33, fresh full route                       -91.3        -34.3
   second repair, incremental guides              -13.1        -34.3
   fresh full route of that database              -203.0       -19.5
   hold repair on it (401 endpoints)              -203.0       +8.4
   fresh full route after hold repair             -94.8        -49.5
   ============================================== ============ ===========

Run 36 routed the second repair's database in full twice more. With
``-critical_nets_percentage 10`` alone it read setup -230.1 ps and hold
-73.7 ps. With ``-resistance_aware`` as well, which keeps long nets on the
upper layers, it read setup -7.8 ps (TNS -8.0 ps) and hold -11.4 ps.

Clock tree on routed wires
--------------------------

The hold misses follow the clock tree. On run 34's first full route the
registers of register branch 2 (column 2) arrive between 538.4 and
638.4 ps at SS, against 520.5 to 575.8 ps with placement parasitics. One
net drives ten leaf buffers there across lane 6's odd macro
(``clknet_2_3_0_clock_branch_2_out``, x = 269 to 301 um), and its wire delay
grew from 41.2 ps to 75.7 ps (229 ps of slew at the last leaf). The tree
builder places such a net as if it could run straight over the macro, where
M6 is the only horizontal layer and already the most used.

Runs 35 and 37
--------------

Run 35 is the flow with the second repair as a stage of its own (commit
dba4640): setup -13.1 ps (TNS -19.2 ps) and hold -34.3 ps on its
incremental guides. Its detailed route was stopped 80% into its first
iteration, at 21,146 markers and rising, once run 36 had shown a better
route.

Run 37 routes the second repair's stage with critical nets first and
resistance-aware layers, and repairs setup and hold on that route. It ended
with no overflow:

.. table:: Run 37, the top's second repair at global route (SS and FF)

   ============================= ============ ============ ============
   Figure                        Run 33       Run 37 in    Run 37 out
   ============================= ============ ============ ============
   setup, all groups             -94.6 ps     -1.8 ps      +12.8 ps
   hold, all groups              -39.3 ps     -12.7 ps     +10.0 ps
   clk_core latest register      629.0 ps     -            577.4 ps
   cells                         51,258       51,388       51,579
   hold buffers (cell area)      7.24%        -            7.44%
   ============================= ============ ============ ============

The repair added 74 buffers for slew and 247 hold buffers. Its detailed
route followed, on eight threads:

.. table:: Run 37, router markers by iteration

   ========= ======== ==========
   Iteration Markers  Elapsed
   ========= ======== ==========
   0         30,762   30:35
   1         9,905    35:04
   2         8,766    13:11
   3         3,135    11:41
   4         1,994    7:19
   5         1,418    6:20
   6         1,170    4:32
   7         978      4:52
   8         917      4:33
   9         755      6:25
   10        513      5:33
   11        337      6:58
   12        242      6:33
   13        186      5:16
   14        176      5:13
   15        171      5:52
   ========= ======== ==========

From iteration 12 on the count fell by a few percent an iteration. The
next six iterations read 171, 264, 207, 185, 175 and 170, so the route had
stopped converging on the south strip's congestion, and it was still
running when this record was written. The router saves nothing before it
ends, so this run leaves no routed database unless it finishes.

Of the 1,418 markers that iteration 5 reported, 413 were shorts and 402
end-of-line keep-outs, on M2 (469), M4 (370) and M3 (239). 915 of them lay
in the south strip between x = 240 and 400 um, where the trunk of the core
clock tree runs east on its double-width rule and the egress buses of
lanes 6 and 7 leave their pin channels, and 246 in the north strip between
x = 200 and 280 um, where run 30 had left its last overflow.

Not done
--------

The first global-route stage still routes without resistance-aware layers,
so its repair works on detours that the second stage throws away. The tree
was not rebuilt to keep leaf nets off the macros. The shift mode was not
repaired again after the tree.
