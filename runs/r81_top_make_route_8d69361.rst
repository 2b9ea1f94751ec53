===========================================================
Run 81: make-built route of commit 8d69361 and its ECO
===========================================================

Run 81 routes the top of commit 8d69361 (the tree of run 73, the
rebalance of run 75) by make, in a build folder of its own made from a
clone at that commit, on the lane models of run 70: ``make THREADS=8
top-route``, ``make THREADS=4 top-scan`` and ``make THREADS=8`` of the
ECO stage. Its global route stage is the one that run 75 describes,
figure for figure.

1 Detailed route
================

The detailed route took 3 h 34 min on eight threads (12,821 s, peak
23.6 GB) and stopped at its iteration cap with 4 markers. The table
below gives the markers and times of its iterations.

.. table:: Run 81, detailed route iterations

   ========= ======= ========
   Iteration Markers Time
   ========= ======= ========
   0         32,128  64.8 min
   1         10,089  66.0 min
   2         8,841   14.8 min
   3         2,009   10.4 min
   4 to 9    943 to  23.7 min
             161
   10 to 12  84 to   21.9 min
             35
   13 to 16  4       14.7 min
   ========= ======= ========

The four markers are two M2 spacing markers of signal wires against the
pins of two SRAMs (lane 2's odd and lane 6's even macro), one M6 spacing
marker on ``clock_trunk_2_out``, one of the five-fold wide wires, and one
M3 short of ``_08720_`` to VSS. Run 71 ended without a marker.

2 Sign-off items before the ECO
===============================

The sign-off command ran on the scan stage's database (``5_4_scan.odb``)
and a GDS streamed from it, with the items of run 71. The scan stage adds
29 buffers to the scan enable tree and leaves 58 nets for the ECO's
route, and takes the fill out, so the opens, parasitics and well items
fail on this database by construction. The table below compares the
figures with run 71, whose items ran on the straps stage.

.. table:: Run 81 against run 71, sign-off items before the ECO (SS unless named)

   ================================= =================== ===================
   Figure                            Run 71 (5_3_straps) Run 81 (5_4_scan)
   ================================= =================== ===================
   Setup WNS (ps)                    -97.7               -55.7
   Setup endpoints missing           191                 172
   Hold WNS, SS / TT / FF (ps)       -10.3 / -19.3 /     -3.8 / -17.1 /
                                     -29.5               -32.2
   Hold endpoints missing at FF      884                 338
   Slew pins over, SS                419                 117
   Worst slew (ns)                   0.895               0.421
   Port skew at SS (ps)              103.0               34.6
   Clocks item                       7 of 10             10 of 10
   Clock skew, command's figure (ps) -                   128.0
   Router markers                    0                   5
   IR item                           pass                pass
   ================================= =================== ===================

The port skew (34.6 ps against 44.4 ps) and the clock-pin slew now pass,
from the port register pads of run 73 and the rebalance of run 75. The
worst setup path runs from ``u_playout.phase_reg`` to the scheduler
(``gen_lane[0].full_reg``), and the worst FF hold path from
``gen_lane[2].odd_address[7]_reg`` into lane 2's odd macro
(``addr_in[7]``). The fifth router marker, an M2 corner spacing beside a
scan enable net, comes from the scan stage.

The hold tally (``checks/hold_tally.tcl``) on the same database counts
4.67% of the top's cell area in hold buffers against 10%: macro inputs
0.04%, lane boundary 1.56%, PCS ports 0%, scan shift 0.96% and others
2.11%. On run 71's scan stage it counted 4.99% (1.50%, 1.11% and 2.35%
for the lane boundary, scan shift and others).

3 ECO
=====

The ECO's repair steps on the scan stage's extraction read the figures
below, the repaired nets on estimates.

.. table:: Run 81, the ECO's repair steps

   ================================ ============ ============
   Figure                           Before       After
   ================================ ============ ============
   func setup WNS (ps)              -55.7        +1.5
   func hold WNS (ps)               -32.2        +5.0
   Slew pins over                   117          0
   shift setup / hold WNS (ps)      +885.2 /     +885.2 /
                                    +5.0         +5.0
   ================================ ============ ============

The func step added 951 cells (895 hold buffers) and resized 169, and
the shift step changed nothing. The access step released 907 routed
nets at gcell edges, so the route has 3,246 nets to route against 3,632
in run 69's ECO.

The route ran by make on eight threads, alone on the machine but for a
global route on four and CI on eight. The table below gives its
iterations as far as the session reached.

.. table:: Run 81, the ECO's route iterations

   ========== ======= ========
   Iteration  Markers Time
   ========== ======= ========
   0          14,921  41.7 min
   1          2,521   38.9 min
   2          1,840   6.1 min
   3 to 6     597 to  14.1 min
              90
   7          94      15.7 min
   8 to 10    53 to   12.3 min
              48
   11         32      15.7 min
   12, 13, 15 32      18.3 min
   ========== ======= ========

The route held 32 markers from iteration 11 to iteration 15 (the router
logs no iteration 14) and was stopped in iteration 16, after 2 h 53 min
(peak 29.5 GB), since it no longer converged. The first two iterations took 80.6 min.
The ECO's route has no iteration cap, where the top's own route stops
after its seventeenth. The router's last count of the 32 markers was::

   Viol/Layer          M1     M2     M3     M5     M6     M7
   Metal Spacing       10      6      0      0      0      0
   Rect Only            0      0      0      9      3      3
   Short                0      0      1      0      0      0

The 15 markers of shapes that are not rectangles lie on M5 to M7, the
layers on which the trunk and lane branch rule of this commit draws
wires five times the minimum width, and the one short is on M3, as the
route's short to VSS was; their nets were not read. Commit 04449da draws
that rule at the minimum width above M1.

4 Not checked
=============

The ECO's route was stopped, so the run has no routed ECO database, no
sign-off figure after the ECO and no final GDS. The markers' report was
not written, because the route writes it at its end, so their places
were not read. The sign-off items before the ECO ran on the scan stage,
where 58 nets are still unrouted, so their slack leaves those nets'
wires out. DRC was not run. The figures rest on the typical-only model
of the SRAM macro and are estimates.
