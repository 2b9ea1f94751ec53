======================================================
Run 75: core clock rebalance at the top's global route
======================================================

The top's core clock tree is balanced at the tree stage on the placement
estimate, which reads each trunk hop about 14 ps faster than the sign-off
extraction (run 74). Run 75 adds a second balance to the global step of
``flow/ctu_top/route.tcl``. After the full global route and before the
repairs, the step reads each balance group's mean arrival on global-route
parasitics and pads the early groups, the macro leaves and the port
registers as the tree step does. The pads are legalized and routed
incrementally, and the repairs then run as before. The balance procedures
moved from ``clock.tcl`` to ``flow/ctu_top/balance.tcl``, which both stages
source.

The run built the current tree (``clock.tcl`` of commit 3a901d5, with run
73's port pads) from the placement of run 71's build with the Makefile's
three tree stages, and ran the changed global step on it. Both ran in a
scratch folder on three threads, with the lane views that the Makefile
gives each stage. Detailed route and the sign-off command were not run.

1 Trunk delay on global-route parasitics
========================================

Run 69's ``5_1_grt.odb`` keeps the guides of its global route, and
``estimate_parasitics -global_routing`` reads them back in a new session.
Its arrivals were compared with run 74's figures at SS, with the SDC's
derates, in sessions of their own. The table gives the four
trunk hops (the arrival at the next trunk buffer's input less that at this
one's) and the error at the 18 tap buffer inputs (branch, gate and lane
buffers), taken as estimate less extraction.

.. table:: Run 69, trunk hops and tap buffer errors against the sign-off extraction, SS (ps)

   ============================================ ===== ===== ===== ===== ============== ====
   Parasitics                                   Hop 0 Hop 1 Hop 2 Hop 3 Tap error      SD
   ============================================ ===== ===== ===== ===== ============== ====
   Sign-off extraction (routed)                 52.3  47.3  48.4  38.4  -              -
   Placement estimate (tree stage)              38.2  33.9  33.6  30.2  -47.8 to +10.3 20.1
   Global route, the stage's layer values       41.6  35.5  36.1  33.7  -27.0 to +28.4 18.6
   Global route, cut resistance x4              46.1  40.4  42.9  40.1  +3.1 to +40.8  12.5
   Global route, cut resistance x8              53.6  48.1  53.3  49.9  +38.3 to +56.9 5.4
   Global route, trunk rule off, kit values     46.8  42.1  44.1  39.9  -4.7 to +22.4  8.9
   Global route, trunk rule off, stage's values 54.8  50.7  52.9  46.1  +20.0 to +40.2 5.2
   ============================================ ===== ===== ===== ===== ============== ====

The global route's estimate does not see the trunk's routed delay. It
reads the hops only 2 to 3 ps slower than the placement estimate, and the
error across the taps still spans 55 ps. The difference lies in the
trunk's wire resistance. The sign-off extraction gives the 99 um M6 run of
``clock_trunk_1_out`` one resistor of 1,142.9 ohm (11.5 ohm/um), which is
the resistance of the default M6 width of 0.032 um, not of the rule's
0.160 um. The estimate honours the rule, and taking the rule off the nets
raises the hops by 12 to 15 ps. Cut resistance scaled on every cut layer fits the hops at
about eight times the kit's value, but it slows every pad chain as well.
With the rule off, the stage's own layer values read the hops 2.5 to
7.7 ps slow, and the tap errors have the smallest spread (SD 5.2 ps). The balance therefore reads its arrivals with the
rule off, and the rule goes back on before anything is routed again.

2 Rebalance
===========

The groups are those of the tree step: the five free branches (pads in
front of ``clock_branch_N``), the 73 clock gates, and the eight lane taps
with the lane model's clock tree path added. The gates of one branch are
first padded together in front of ``clock_gates_N``, then every group
below the target by more than 0.7 of a pad buffer (BUFx2, about 20 ps) is
padded in two rounds, the macro leaves are brought back to 45 ps ahead of
their input registers, and port registers a pad or more ahead of the mean
register arrival get pads of their own. Between rounds the new nets are
routed incrementally and the parasitics estimated again.

The target is the latest free branch. A first run padded every group up
to the latest group, as the tree step does. Column 2's gate groups
(``u_scheduler.gen_lane[2]`` and ``[6]``) came out of the full route up to
89 ps later than the latest free branch, and that run added 241 pads and
moved the mean register arrival from 645.7 to 756.0 ps. Its repairs did
not start, because the estimator still listed the pads' nets as changed
(``EST-0104``), which only a placement estimate clears. The step now runs
one before the global route's estimate.

The tree step with the moved procedures wrote the same ``4_1_tree.rpt``
and ``4_1_tree.clock.rpt`` as the unchanged step on the same placement.
The stage writes ``5_1_grt_balance.rpt`` with every group's mean before
and after and the figures of section 3::

   [INFO FLW-0077] shared: 2 pads in front of the gate branches
   [INFO FLW-0071] balance: target 668.4 ps, 51 groups padded, 20.0 ps a buffer
   [INFO FLW-0071] balance: target 668.4 ps, 4 groups padded, 18.9 ps a buffer
   [INFO FLW-0078] port registers: 0 of 312 padded, mean 669.9 ps

3 Results
=========

The full global route ended without overflow after 13 extra iterations
(14 min 45 s), and the stage took 75.6 min on three threads. The table
below gives the branch and lane groups from ``5_1_grt_balance.rpt``, on
global-route parasitics with the trunk rule off, before and after the
rebalance (SS, with derates). The lane groups include the final lane
model's clock tree path (293.5 ps, against 274.6 ps in the tree views).

.. table:: Run 75, group mean arrivals at global route, trunk rule off, SS (ps)

   ============ ====== ====== ============ ====== ======
   Group        Before After  Group        Before After
   ============ ====== ====== ============ ====== ======
   ``free_0``   594.7  673.5  ``lanes_0``  674.8  674.8
   ``free_1``   626.2  667.4  ``lanes_1``  690.5  690.5
   ``free_2``   651.9  670.3  ``lanes_2``  697.8  697.8
   ``free_3``   668.4  668.4  ``lanes_3``  715.7  715.7
   ``free_4``   666.2  666.2  ``lanes_4``  646.8  665.9
   -            -      -      ``lanes_5``  645.5  664.7
   -            -      -      ``lanes_6``  648.1  667.4
   -            -      -      ``lanes_7``  673.3  673.3
   ============ ====== ====== ============ ====== ======

The following table sums up all 86 groups and the 312 port registers. The
port offsets are taken from the mean register arrival, as in the tree
report. The last two columns read the same database on the stage's own
estimate, with the rule on, which does not see the trunk's delay and
therefore shows the west groups late after the rebalance.

.. table:: Run 75, balance figures at global route, SS (ps)

   ============================== ====== ====== ============ ============
   Figure                         Before After  Before,      After,
                                                rule on      rule on
   ============================== ====== ====== ============ ============
   Free branch spread             73.7   7.3    -            -
   Group spread, all 86 groups    164.3  112.8  143.8        132.2
   Group SD, by register count    30.6   13.7   -            -
   Earliest group                 592.7  644.2  578.6        590.2
   Latest group                   757.0  757.0  722.4        722.4
   Mean register arrival          645.7  670.2  610.4        634.8
   Earliest port register         -41.0  -15.6  -19.5        -44.0
   Latest port register           +30.0  +31.0  +10.0        +64.3
   ============================== ====== ====== ============ ============

The rebalance added 91 pads and none in front of a port register. The
taps of lanes 1 to 3 stay 22 to 47 ps above the target, with the final
lane model's longer clock tree path. Five gate groups of column 2 (gate,
egress and write data of lane 2, and the scheduler's head tags of lanes 2
and 6) came out of the full route 52 to 89 ps above the latest free
branch. They are not padded and set the group spread. Run 71's route did not
leave them late (latest register 651.0 ps against 722.1 ps here, both on
the stage's estimate without derates), and why this route did was not
traced.

The repairs then ran unchanged. The table below compares the stage's
report with that of run 71's global route (``rdC``), which started from
the same placement with the tree of commit f1f0b78 (no port pads) and ran
on four threads.

.. table:: Global route stage, run 71 against run 75, SS, stage's estimate

   ================================== ================ ================
   Figure                             Run 71           Run 75
   ================================== ================ ================
   Overflow, full route               0                0
   Setup before rebalance, repair     -803.9 / -57,697 -351.4 / -33,567
   Hold WNS before rebalance, repair  -39.2            -90.1
   Setup WNS / TNS after repair       -81.7 / -1,048.1 -43.0 / -322.5
   Hold WNS / TNS after repair        -31.1 / -412.8   -12.9 / -228.4
   Hold buffers of the repair         1,802            40
   Hold buffer tally, share of area   5,521, 5.00%     5,101, 4.68%
   Cells / cell area (um2)            51,349 / 8,051.3 50,714 / 7,944.2
   Mean / latest register, no derates 577.9 / 651.0    602.7 / 722.1
   ================================== ================ ================

Both saved databases were then read again in scratch sessions on four
threads with the three corners, once on the stage's estimate and once with the trunk rule
off, and run 73's port skew script measured the port registers as the
sign-off command does (midway between early and late latency, against the
mean of all 11,664 registers, limit 44.4 ps). The table below gives the
results. On the stage's estimate the session repeats the stage's setup
slack and reads hold 1.2 ps worse.

.. table:: Saved global routes read again, worst over all path groups, port skew at SS / TT / FF (ps)

   ============================= ==================== ==================
   Figure                        Run 71               Run 75
   ============================= ==================== ==================
   Setup / hold, rule on         -81.7 / -31.1        -43.0 / -14.1
   Port skew, rule on            76.8 / 62.1 / 54.9   62.9 / 36.8 / 21.6
   Port registers over, rule on  1 / 1 / 1            1 / 0 / 0
   Setup / hold, rule off        -144.6 / -78.5       -96.4 / -51.3
   Port skew, rule off           107.5 / 92.7 / 85.5  31.8 / 14.7 / 25.1
   Port registers over, rule off 1 / 1 / 1            0 / 0 / 0
   ============================= ==================== ==================

In run 71 the worst port register is the column 0 reset copy at every
corner, early, as it was before run 73's pads. In run 75 it carries those
four pads. On the stage's estimate, which sees the west end of the trunk
late after the rebalance, it reads 62.9 ps late at SS. With the rule off
it reads +31.8 ps at SS, and the worst at FF is lane 0's
``read_data[127]`` (-25.1 ps). The repair worked on the stage's estimate,
so both runs read worse with the rule off, and run 75 is ahead of run 71
on both estimates.

4 Not checked
=============

- The changed stage was not detail-routed, and the sign-off command was not
  run, so whether the routed groups follow the rule-off estimate is open.
  Section 1 rests on run 69 alone, where that estimate read the hops 2.5 to
  7.7 ps slow and the east end about 10 ps late against the west.
- The route of run 71 (``5_3_straps.odb`` and its extraction) was not
  ready in time to be compared.
- Whether the detailed router draws the trunk at the rule's width was not
  looked at. The extraction's resistance fits the default width, so either
  the extraction ignores the width or the wire is narrow.
- The repairs still run on the stage's estimate, with the rule on, which
  sees the trunk about 12 ps a hop fast and, after the rebalance, the west
  groups late. Repairing on the rule-off estimate was not tried.
- Column 2's late gate groups were left as the route made them, and the
  cause was not traced.
- The stage fails only on the full route's overflow. The incremental
  routes of the rebalance and of the repair wrote no congestion report,
  which the router writes only when it finds congestion, but the stage
  does not check them.
- The hold repair of the stage inserted 40 buffers by its own count,
  while the stage's hold buffer tally rose by 2,620 from the tree stage's
  2,481. Run 71 shows the same kind of gap (1,802 against 3,034), which
  was not explained.
- ``FLW-0161`` (a gate without a gate branch above it) was seen to fail
  once, in a scratch session that ran the stage's gate walk on run 75's
  tree with ``clock_gates_2`` renamed. The walk was changed after run 75
  to stop there instead of on a Tcl error at the root mux, and the stage
  was not run again with it. ``FLW-0079`` (no port register) was not seen
  to fail in this stage.
- ``balance.tcl`` is not in the stage hashes of the Makefile, so a change
  to it alone does not rerun the tree or global route stages.
- The figures rest on the typical-only model of the SRAM macro and are
  estimates.
