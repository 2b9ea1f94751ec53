=====================================================
Run 78: the top's core clock insertion by part
=====================================================

The specification limits flat clk_core insertion to 600 ps and flat skew
to 100 ps at SS and FF. Run 67 read 669.2 ps and 151.8 ps at SS on run
65's top, where the design of commit bd25d73 had read 571.0 ps (run 41).
Run 78 takes every top clock path apart, finds what sets the latest
arrival, and tries one change to the tree stage.

Three databases were read. The tree stage (``4_cts.odb``) and the global
route stage (``5_1_grt.odb``) come from the make build of commit 8d69361,
whose flow is that of HEAD, and the routed top is run 71's straps stage
(``5_3_straps.odb``, commit f1f0b78) with the SS SPEF that the sign-off
command extracted from it. Each OpenROAD 26Q2 session ran on one thread,
at most two at a time, and read its database as the flow's stages do:
``ctu_read_libs``, the final lane model at SS, ``ctu_read_sdc`` with the
tree built, ``ctu_set_rc`` and the clock wire on M5. The tree stage was
read on the placement estimate, the global route stage on the global-route
estimate with the stage's layer factors, once with the trunk rule as the
stage's repairs read it and once without it as its rebalance reads it,
and run 71 on its SPEF. Arrivals are rising and without the SDC's
derates, as in ``checks/clock_tree.tcl``. The scripts are scratch scripts
outside the repository.

1 Method
========

Every clock pin of a top register, every macro clock pin and every lane
``clk_core`` pin was walked back to the ``clk_core`` port. Each cell's
delay and the wire after it are charged to the part that the cell belongs
to, as listed below, and the parts add up to the arrival within 0.05 ps.

.. table:: Parts of a clock path

   ============ =====================================================================
   Part         Cells, each with the wire after it
   ============ =====================================================================
   port, root   ``input_clk_core`` and the root mux
   trunk        ``clock_trunk_N``
   tap          ``clock_branch_N``, ``clock_gates_N``, ``clock_lanes_N``
   branch tree  the builder's buffers between a tap and a gate or a leaf
   gate         the clock gate
   gate tree    the builder's buffers and gate leaves below a gate, but the last
   pads         ``clock_pad_*``
   leaf         the last buffer before the pin, and the wire from it to the pin
   ============ =====================================================================

A lane register is its ``clk_core`` pin plus the lane's own tree. The
lane's ``6_final.odb``, extracted as ``flow/ctu_lane/views.tcl`` does,
gives its 4,482 registers 236.4 ps earliest, 262.1 ps mean and 293.5 ps
latest, and the final model's ``max_clock_tree_path`` is the same
293.5 ps. The latest lane register (``ofs_value[27]_reg``) lies behind
three delay buffers that the lane's tree builder put on its ungated tree
(``delaybuf_2`` to ``delaybuf_4``, 81 ps with their wires), and the
earliest behind a clock gate. The top's tree stage balances on the tree
views, whose path is 274.6 ps.

2 Latest and earliest sinks
===========================

The table below takes apart the latest and the earliest top register,
the latest lane and the latest macro of run 71's routed top, and the
latest and earliest top register of the global route stage on its own
estimate. Parts are rounded to 0.1 ps.

.. table:: Arrivals by part, SS, no derates (ps)

   ============ ========= ========= ========= ========= ========= =========
   Part         Run 71    Run 71    Run 71    Run 71    8d69361   8d69361
                latest    earliest  latest    latest    GRT       GRT
                register  register  lane      macro     latest    earliest
   ============ ========= ========= ========= ========= ========= =========
   port, root   64.0      64.0      64.0      64.0      74.2      74.2
   trunk        113.6     28.1      112.5     112.5     102.7     160.0
   tap          27.5      27.8      79.9      79.9      28.0      31.2
   branch tree  144.7     35.0      -         -         151.6     85.3
   gate         -         -         -         -         28.7      33.8
   gate tree    -         -         -         -         111.9     52.9
   pads         222.2     265.4     95.9      252.4     172.0     97.4
   leaf         77.4      47.8      0.2       53.0      53.1      23.2
   lane tree    -         -         293.5     -         -         -
   total        649.5     468.0     645.9     561.7     722.1     558.0
   ============ ========= ========= ========= ========= ========= =========

The sinks are, from left to right, ``u_playout.u_scheduler.gen_lane[6].release_time[19]_reg``
(``free_2``), the column 0 reset copy, lane 2, lane 2's even macro,
``u_playout.u_scheduler.gen_lane[6].head_tag[14]_reg`` and
``lane_cfg_wdata[99]_reg``. Run 71's earliest register is the reset copy
that run 73 has since padded, and its next earliest arrives at 513.3 ps.

3 Arrivals by group
===================

The groups are those of the tree's balance. The following table gives
each kind's arrivals, its mean pad delay, and its latest arrival less its
pads (the unpadded column), for run 71's route and the tree stage of
8d69361 (ps).

.. table:: Arrivals by group, SS, no derates (ps)

   ===================== ===================== ===== ======== ===================== ===== ========
   Group                 Run 71, routed        Pads  Unpadded Tree stage, 8d69361   Pads  Unpadded
                         min / mean / max            max      min / mean / max            max
   ===================== ===================== ===== ======== ===================== ===== ========
   ``free_0``            468.0 / 530.0 / 546.3 265.4 280.8    525.5 / 542.7 / 567.5 265.3 301.3
   ``free_1``            540.1 / 573.4 / 609.2 252.1 357.2    529.8 / 558.7 / 606.0 251.1 354.9
   ``free_2``            559.8 / 595.8 / 649.5 222.2 427.2    532.0 / 551.1 / 583.2 217.0 366.1
   ``free_3``            577.1 / 602.5 / 622.9 193.9 429.0    538.8 / 554.9 / 574.7 192.5 382.2
   ``free_4``            559.6 / 567.7 / 580.8 167.4 413.4    537.2 / 545.4 / 557.2 167.9 389.3
   73 gate groups        528.3 / 571.2 / 639.3 167.0 521.2    523.9 / 549.3 / 584.9 165.3 489.1
   312 port registers    468.0 / 565.0 / 581.7 168.3 406.8    537.2 / 544.1 / 567.5 169.1 387.8
   16 macro clock pins   496.8 / 532.1 / 561.7 212.4 396.1    493.1 / 506.1 / 516.9 207.0 360.1
   8 lane pins           291.3 / 316.9 / 352.5 107.8 276.2    276.5 / 286.9 / 294.9 103.0 236.0
   lanes, pin + 293.5    584.7 / 610.3 / 645.9 107.8 569.7    569.9 / 580.4 / 588.3 103.0 529.5
   all 11,664 registers  468.0 / 574.3 / 649.5 182.2 521.2    523.9 / 549.9 / 606.0 180.5 489.1
   ===================== ===================== ===== ======== ===================== ===== ========

The global route stage of 8d69361, on its own estimate, reads 558.0,
603.8 and 722.1 ps for all registers (211.0 ps of pads), and 604.4,
637.5 and 755.1 ps with the trunk rule off. Its gate group means run from
562.1 to 674.0 ps, the latest being the scheduler's lane 6 head tags.

4 What sets the latest arrival
==============================

4.1 Tree stage
--------------

The balance target is the latest group mean when the balance starts. A
copy of the tree step that names it repeated the build's tree report line
for line and printed::

   [INFO FLW-0162] balance target 569.3 ps from lanes_3

Lane 3 is the farthest lane from the root (three trunk hops and 100 um
of branch north over the macro row), and its pin carries one pad of the
shift match. The lane's receive and transmit muxes hang on the far end of
the same branch, 60 um beyond the pin at the lane's PCS edge, and reach
the lane's ``rx_clk`` and ``tx_clk`` pins later than ``clk_core``, so the
match pads ``clk_core`` (one BUFx2 of 32.2 ps at the tree stage, 37.6 ps
routed). With the tree views' 274.6 ps, this lane sets the target. Every
other group is then padded up to it. A top register carries 180.5 ps of
pads on average, and without them the median register would arrive at
362 ps and the latest at 489 ps (``u_config.u_access_gate``). The latest
register of the stage (606.0 ps) is the slowest leaf of ``free_1``,
47.3 ps above its group's mean.

4.2 Route
---------

Run 71's route moved the mean register 24.3 ps later than its own tree
stage read, and the far end of the trunk and the north lanes most. The
table below gives the change from run 71's tree stage (placement
estimate) to its extraction, by trunk column, as a mean per class (ps).

.. table:: Run 71, extraction less tree stage, SS, no derates (ps)

   ====== ===== ===== ======= ============ ====================
   Column Free  Gated Macros  Trunk part   Lane pins (N / S)
   ====== ===== ===== ======= ============ ====================
   0      -14.6 -5.1  -4.1    -0.8         +17.1 / +2.3
   1      +14.6 +17.8 +18.4   +8.6         +60.1 / +12.2
   2      +44.7 +33.0 +48.1   +19.1        +63.9 / +16.0
   3      +47.6 +40.4 +41.5   +29.9        +45.8 / +22.4
   4      +22.3 +25.3 -       +37.5        -
   ====== ===== ===== ======= ============ ====================

The trunk loses about 9.4 ps a hop, and the branches of the north lanes
1 to 3 lose 15 to 45 ps more on their own wire (lane 1's branch: 182.5 um
on M5 and 120.6 um on M6, 6,060 ohm summed in the SPEF). The router draws
the trunk at the rule's width: in the sign-off DEF the 92.7 um M6 run of
``clock_trunk_1_out`` is 0.160 um wide with no taper. The extraction
gives it 11.5 ohm/um, which is the kit's M6 value at the default width
(11.86 ohm/um in ``setRC.tcl``), while the estimate gives a ruled wire a
fifth of it. The rule thus shortens the estimate and not the extracted
wire, and the groups that the tree stage balanced come apart along the
trunk. Run 71's latest register (649.5 ps) is again a slow leaf, 53.7 ps
above the mean of ``free_2``, and the latest lanes are lanes 2, 1 and 3
(645.9, 640.9 and 634.1 ps with the lane's 293.5 ps).

4.3 Global route stage of 8d69361
---------------------------------

On the stage's estimate the latest register is 722.1 ps (755.1 ps with
the rule off), in the scheduler's lane 6 gate group. The table below
follows the group's latest register from the gate branch on, at the tree
stage and on the stage's estimate with the rule off (ps).

.. table:: Scheduler lane 6 gate group, tree stage and global route, SS, no derates (ps)

   ================================================ ========== ============
   Point                                            Tree stage Global route
   ================================================ ========== ============
   ``clkbuf_1_1__f_clock_gates_2_out``, output      363.4      407.8
   wire to ``clock_pad_287``                        10.1       84.9
   ``clock_pad_287``, cell                          27.4       43.6
   clock gate output                                450.5      589.8
   wire to ``clock_leaf_71_1``                      5.9        47.3
   latest register of the group                     555.0      755.1
   ================================================ ========== ============

The gate branch's leaf net ``clknet_1_1__leaf_clock_gates_2_out`` feeds
the first pads of eight gates over 80.8 by 35.4 um. It is of type CLOCK,
yet its guides run 118.6 um on M3, 103.7 um on M2 and 39.3 um on M4
against 47.9 um on M5 to M7. The 91 pads that the stage's rebalance adds
have nets of type SIGNAL, while the 319 of the tree stage are CLOCK. Why
the router leaves these clock nets below M5, and what slows the gate's
own net to ``clock_leaf_71_1``, was not traced. The rebalance then pads
the other groups up to the latest free branch, which raised the mean
register by 24.5 ps in run 75.

5 Against the design of bd25d73
===============================

The records allow the comparison below. The figures of that time are
from run 18's lane, run 26 (the top's tree stage of that time on run 18's
views), run 37 (the global route that run 41 routed on) and run 41. Run
44 gives lane 4's pin at about 234 ps (its capture clock of 1,110.2 ps,
less the 888 ps period, at the early derate of 0.95).

.. table:: Core clock figures at SS, then and now (ps)

   ====================================== =============== =================
   Figure                                 bd25d73 design  Current
   ====================================== =============== =================
   Lane model, latest clock tree path     284.9 (run 18)  293.5 (final),
                                                          274.6 (tree)
   Tree balance target, with derates      559.0 (run 26)  569.3 (lanes_3)
   Mean / latest register, global route   528.6 / 577.4   577.9 / 651.0
                                          (run 37)        (run 71),
                                                          602.7 / 722.1
                                                          (8d69361)
   Lane 4 pin, extracted                  about 234       291.3 (run 71)
   Latest top register, extracted         571.0 (run 41)  649.5 (run 71)
   Flat insertion / skew                  571.0 / 83.7    669.2 / 151.8
                                                          (run 67)
   ====================================== =============== =================

The target rose by 10.3 ps only, so the extra insertion comes mostly after
the tree stage. The mean at global route is 49.3 ps later than run 37's,
and the latest register sits 73.1 ps above the mean against 48.8 ps. The
extra 80 to 100 ps is made of the following:

- The lane muxes moved to the top (commits 863e113 and 69f074c) hang on
  the far end of each lane's branch, and the shift match pads
  ``clk_core`` of seven lanes by a pad (32 to 38 ps on lane 3, which sets
  the target).
- The trunk and lane branch rule is five times the minimum width, and the
  estimate reads a fifth of the resistance (M1 carries the factor since
  run 48), where run 41's rule was twice the minimum. The extraction reads
  the default width's resistance. The tree stage therefore balances on a
  trunk about 9.4 ps a hop faster and north lane branches 15 to 45 ps
  faster than extracted (section 4.2), and after routing the mean moves
  24.3 ps later, the east columns 40 to 48 ps and the north lanes up to
  64 ps.
- The latest register sits 47 to 54 ps above its group's mean in a slow
  leaf of a free branch, and the lanes' final model is 18.9 ps later than
  the tree views the top is balanced on.
- At 8d69361's global route, column 2's gate groups come out of the route
  52 to 89 ps late on clock nets routed on M2 and M3 (section 4.3), and
  the rebalance lifts the mean by another 24.5 ps to meet the latest free
  branch.

The share of each item in run 41 cannot be split from its records,
because its databases are no longer at hand.

6 Trial: lane mux scan feed from the trunk
==========================================

The shift match is what puts lane 3's pad on ``clk_core``, and the mux
path need not start at the lane's branch. In the trial the two muxes of
each lane in columns 1 to 3 hang on a scan buffer of their own (a BUFx16f
with the trunk rule) fed from the trunk ahead of the column's trunk
buffer, one trunk buffer ahead for column 1 and two for columns 2 and 3.
Column 0 keeps its muxes on the lane branch, because its feed would be
the root net, and two more loads there made the root mux 9.7 ps slower in
a first try. The mux path is then the earlier one, and the match pads the
muxes' scan inputs, which carry ``scan_clk`` alone. With one trunk buffer
ahead in columns 1 to 3 the target fell by 7.6 ps only, and a BUFx4f scan
buffer two trunk buffers ahead raised it by 22.5 ps, so these were not
kept. The match now runs once more after the last balance round.

The tree step, ``4_2_func`` and ``4_cts`` ran as the Makefile runs them
(``CLOCK_STEP`` tree, func, shift and report) on the placement of the make
build of commit 8d69361, in a clone with its own build folder, on one
thread each. The unchanged flow ran the same way beside it and repeated
the build's tree report line for line and its ``4_cts_func`` slacks. The
table below compares the two (SS, placement parasitics, arrivals without
derates unless named).

.. table:: Tree stage on the current placement, flow of 8d69361 and trial

   ======================================== ================ ================
   Figure                                   8d69361          Trial
   ======================================== ================ ================
   Balance target, with derates             569.3 (lanes_3)  535.4 (lanes_3)
   Lane pins with a match pad on clk_core   7 of 8           1 of 8 (lane 4)
   Input of ``clock_trunk_3``               169.3            181.2
   Top registers, mean / latest             549.9 / 606.0    516.6 / 560.7
   Latest lane register, pin + 293.5        588.3            556.7
   Pads per top register, mean              180.5            137.6
   Flat estimate, insertion / skew          606.0 / 93.1     560.7 / 84.2
   Registers and macros at FF, ``4_2_func`` 369.7            350.0
   Port register offsets                    -12.7 / +17.6    -17.2 / +16.7
   Port registers padded, pads              1, 4             56, 59
   Lane pin match in shift, SS / FF, worst  8.6 / 7.3        10.5 / 14.3
   Pad buffers                              319              344
   func setup WNS / hold WNS, ``4_cts``     -0.6 / +3.5      +0.3 / +1.6
   shift hold WNS (``scan_clk``)            +5.0             +5.0
   Hold buffers after ``4_cts``             2,481            2,424
   Cells after ``4_cts``                    45,699           45,668
   Tree step time, one thread               217 s            235 s
   ======================================== ================ ================

The trial lowers every group by about 33 ps and the stage's latest
register by 45.3 ps. It costs 5.7 to 12.5 ps on the trunk from column 1
east, where each trunk net carries two more BUFx16f inputs, and the top's
unpadded latest register moves from 489.1 to 501.7 ps. Lane 3 still
sets the target. Of the 56 port registers padded, 55 are the east
fabric's (``free_4``), which the lower target left a pad ahead of the
mean. In shift mode lane 2's ``rx_clk`` and ``tx_clk`` now reach its
pins 14.3 ps after ``clk_core`` at FF, since the match is made at SS.
The trial's ``4_cts.odb`` then went through the global route stage of
``flow/ctu_top/route.tcl`` on two threads, with the final lane views. The
stage was stopped after its rebalance had written
``5_1_grt_balance.rpt``, before the repairs, so no ``5_1_grt.odb`` was
kept. The table below compares that report with the make build's (group
means on the global-route estimate with the rule off, with derates).

.. table:: Rebalance at global route, flow of 8d69361 and trial (ps)

   ============================================ ================ ================
   Figure                                       8d69361          Trial
   ============================================ ================ ================
   Extra congestion iterations, full route      13               49
   Overflow, full route                         0                0
   Target, the latest free branch               668.4            643.4
   Latest group, before and after               757.0            680.0
   Latest lane group, pin + 293.5               715.7 (lanes_3)  662.9 (lanes_3)
   Mean register, after                         670.2            642.4
   Group spread, after                          112.8            77.5
   Port register offsets, after                 -15.6 / +31.0    -15.2 / +19.6
   Pads added                                   91               85
   Setup WNS before repair, stage's estimate    -351.4           -2,445.7
   ============================================ ================ ================

The target and the mean fell by 25.0 and 27.8 ps. The latest group fell
by 77.0 ps, but most of that is the route's: column 2's gate groups came
out of the trial's route at most 36.6 ps above the target (the
scheduler's lane 2 head tags), against 88.6 ps in the make build. The
full route needed 49 extra iterations against 13, and one data net left
it with a 5.9 ns slew and 1,953 ps of wire (into ``place18006`` on the
paths from ``u_tod.lead[1]_reg``), which sets the setup figure before
repair. Whether the six new ruled scan nets
cause the congestion was not traced.

The trial commit is 35d625c on a branch of the scratch clone, and the
flow in this repository is unchanged.

7 Changes and their estimated gains
===================================

Each change below is given with its gain on flat insertion at SS,
estimated from the figures of this run.

.. table:: Changes and estimated gains at SS

   == ======================================== ============== ======================== ========================================
   #  Change                                   Stage          Estimated gain           Basis
   == ======================================== ============== ======================== ========================================
   1  Lane mux scan inputs fed from the trunk  tree           45 ps at the tree stage, section 6, lane 3's match pad 37.6 ps
      ahead of the lane's branch (trial)                      25 ps on the target at   routed, trunk up to 12.5 ps slower
                                                              global route
   2  The lane's ungated register tree without lane clock     up to 31 ps on every     latest lane register 293.5 ps against a
      its over-balance                         stage, lane    lane register, and on    mean of 262.1 ps, behind three delay
                                               rebuilt        the target with it       buffers (section 1)
   3  Vertical runs of the north lane branches top route      15 to 20 ps on lanes 1   lane 1: 182.5 um on M5 (19.3 ohm/um
      on M7 rather than M5                                    to 3                     against 12.5 on M7), +44.7 ps after
                                                                                       routing
   4  Clock nets above the leaves kept on M5   global route   38 ps on the stage's     section 4.3, column 2's gates 52 to 89
      to M7 through the stage, and the                        latest register          ps late
      rebalance's pad nets of type CLOCK
   5  Slow free branch leaves split or moved   tree           20 to 40 ps on the top's latest register 47 to 54 ps above its
                                                              latest register          group's mean
   6  Tree stage balanced without credit for   tree           none, up to 62 ps less   run 71: columns -14.6 to +47.6 ps after
      the rule's width, as the rebalance reads                drift after routing      routing
   7  Tree stage balanced on the final lane    tree           none, 18.9 ps less lane  293.5 against 274.6 ps
      views                                                   offset against the top
   == ======================================== ============== ======================== ========================================

Changes 1 and 2 lower the lanes, which set the target, and every group
with them. On run 71's route, 1, 2, 3 and 5 together would bring the
latest lane from 645.9 to about 565 ps and the latest top register from
649.5 to 545 to 565 ps. Change 4 keeps the global route stage from adding
column 2's 52 to 89 ps again, and the rebalance of run 75 then lifts the
mean, not the latest register.

Flat skew under 100 ps needs more than the insertion. Run 71's estimate
is 181.4 ps, and 136.2 ps without the column 0 reset copy, which run 73
now pads. Its parts are the column drift after routing (62 ps, which run
75's rebalance takes to a free branch spread of 7.3 ps on its estimate,
and change 6 would take at the tree stage), the top's slow leaves (47 to
54 ps, change 5), the lanes' pin spread after routing (291.3 to 352.5
ps) and the lane's own spread of 57.1 ps (236.4 to 293.5 ps) against the
40 ps that the specification's budget gives one hardened tree, which
change 2 would narrow by up to 31 ps.

The port registers were within 17.6 ps of the mean at both tree stages.
On run 71's route column 0 lost 38.9 ps against the mean, and run 75's
rebalance read 31.8 ps at SS against the limit of 44.4 ps. The trial does
not change the column drift, so its port skew after routing rests on
that rebalance as well.

8 Not checked
=============

- The trial was taken to its global route stage's rebalance only, and
  not detail-routed. Neither it nor any database of this run went
  through ``checks/clock_tree.tcl`` or the sign-off command, so its gain
  after routing is an estimate. Its route's congestion (49 extra
  iterations) and the 5.9 ns slew net were not followed.
- The lane registers are taken as the lane pin plus the lane's own
  insertion (293.5 ps latest, 236.4 ps earliest), not timed flat with the
  lane's netlist and SPEF, so the effect of the pin's slew on the lane's
  tree is left out.
- Only SS was taken apart. FF figures are the stage reports' own.
- Run 41's databases are gone, so its figures come from its records and
  its share of each item in section 5 is not known.
- Why the global route leaves clock nets of type CLOCK on M2 and M3, and
  the route of the gate's own net to ``clock_leaf_71_1``, were not traced.
  Guide lengths are the longer side of each guide box.
- The extraction's resistance per micron comes from run 75 (run 69's
  route), and for run 71 from the SPEF's sum on three nets only.
- The trial's scan buffers were not kept clear of the M5 straps as the
  trunk buffers are, which left an M3 marker beside ``clock_trunk_2`` in
  runs 59, 65 and 69.
- The trial's shift-mode hold inside the lanes (lane 2's pins 14.3 ps
  apart at FF) was not timed flat.
- Changes 2 to 7 were not tried.
- The figures rest on the typical-only model of the SRAM macro and are
  estimates.
