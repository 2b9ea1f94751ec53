=====================================================
Run 97: lane of the reference-following output
=====================================================

Run 97 builds the lane of commit 63a54fe by ``make THREADS=8 lane-final
lane-views`` (cores 7 to 14) in a new build folder. In that RTL the
transmit output places each block 0 against a reference that follows the
mean of the releases, and the period measure counts its own time on the
core clock and restarts on a transmit reset (interface specification 6.1).

1 Area
======

The mends cost area that the lane did not have (run 95 left 27 um2 below
the outline's limit of 3,223.9 um2). A first version that detected loads of
the time of day with a 19-bit copy of *T* mapped to 3,224.1 um2, over the
limit. Counting the measure's time on the core clock instead removes the
window start and its subtractor and makes loads harmless to the measure,
and the lane then maps to 3,216.2 um2 with ABC's default script::

   synthesized area 3216.2 um2, core needed 6365.3 um2, die 114.480 x 57.240 um

Synthesized alone, ``lane_tx_out`` takes 132.4 um2 and ``lane_tx_period``
87.2 um2 with that script.

2 Placement and routes
======================

.. table:: Run 97 against run 95 before the route

   ========================================== ============== ==================
   Figure                                     Run 95         Run 97
   ========================================== ============== ==================
   Synthesized area (um2)                     3,196.6        3,216.2
   Placed utilization (stage report)          58.11%         58.44%
   Setup / hold at global route, SS (ps)      +14.6 / +4.1   +12.8 / -7.5
   ========================================== ============== ==================

The detailed route took 1 h 44 min on eight threads and ended with no
marker. The ECO read setup +24.1 ps and hold -6.1 ps in ``func`` (shift
hold -17.2 ps), repaired hold to +6.0 ps on estimates with 65 buffers, and
its route took 53 min and ended with no marker.

3 Slew round and sign-off of the first final database
=====================================================

The slew round found 28 clock pins over 60 ps at TT (worst 90.3 ps), split
two clock leaves, and added 484 hold buffers before the repair reached its
buffer limit (RSZ-0060); its route ended with no marker. The sign-off
command on that final database (``--out`` in a scratch folder, no
``--record``) ended::

   SIGNOFF FAIL ctu_lane (not signed off): 22 passed; failed: power, ir, slack, clocks, electrical, record

The misses:

- ``slack``: setup -85.5 ps at SS on ``tod_time[31]`` to ``tod_q[31]_reg``.
  The slew round put three hold buffers ahead of the input buffer and one
  at the register, and the input buffer (BUFx2) drives 30 fF of wire to
  that last one, whose input sees a 365 ps slew (``electrical``). The
  round repairs hold on nets that have no parasitics yet, so it did not
  see the cost.
- ``clocks``: 14 clock pins at up to 71.8 ps at TT (``ofs_value[10]_reg``),
  after the two split leaves were routed.
- ``power`` and ``ir`` could not run: ``[power] workload`` named
  ``test=basic``, which the regrouped bench had merged into another run.
  The bench now runs ``test=basic`` alone again.
- ``record`` compares with run 95's row and fails on the setup slack and
  the missing power figure.

Hold held +1.7 ps at FF. The other items pass, among them ``crossings``
(13 of 13 with the crossings of ``lane_tx_period`` unchanged), ``equiv``,
``lvs``, ``drc`` and ``routing``.

.. table:: Run 97's first final database against run 95, sign-off command

   ========================================== ============== ==================
   Figure                                     Run 95         Run 97
   ========================================== ============== ==================
   Setup at SS, func (ps)                     +29.9          -85.5 (input)
   Worst hold (ps)                            +5.3           +1.7
   Synthesized cells                          19,540         19,913
   Cell area (um2)                            4,107.7        4,136.6
   Wire length (um)                           210,153        211,550
   Clock-pin slew at TT (ps)                  41.0           71.8
   ========================================== ============== ==================

4 Second slew round and ECO
===========================

Commit ab6759b added two stages after the slew round: a second slew round
on its result (``6_3_fix``) and the ECO's steps on that round's extracted
parasitics (``6_4_eco``). ``fix.tcl`` names each clock twin after its leaf
buffer and net, so the second round first stopped at ``fix.tcl`` line 289
when ``dbInst_create`` met the first round's twin and returned NULL;
``flow/ctu_lane/twins.tcl`` then renamed the first round's twins ahead of
it. The second round read 14 clock pins over 60 ps (worst 71.8 ps) and one
data pin over its limit, split ``clknet_leaf_1_clk_core_regs`` again (16 of
19 sinks), added 494 hold buffers before its buffer limit (RSZ-0060), and
its route took 43 min and ended with no marker. The ECO then read::

   func before the ECO: setup -38.8 ps, hold -32.6 ps, 0 pins over the slew limit, 0 over the capacitance limit

and its setup repair stopped on its first move::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tx_period.span\[7\]_reg/QN' and net '_01189_' at grid (4275, 1425): found route to 1 pins, expected 5

The ECO's setup repair skips buffering and cloning because they fail on
routed nets, but OpenROAD's move sequence starts with ``UnbufferMove``,
which fails the same way. The second round's hold buffers, placed on
estimates without parasitics, had cost setup on 16 endpoints, as the first
round's had on one. The two stages were taken out again and the flow is
that of commit 63a54fe; ``twins.tcl`` stays in the tree, outside the
build. Not tried: a repair limited to sizing and swaps on the first final
database, and a slew round whose hold repair reads the routed parasitics.

5 What the misses need
======================

A static timing session on the final database with the sign-off command's
SPEF (scratch script, not in the tree) reads the failing input path at
-79.0 ps at SS and its hold at FF at +188.1 ps with all four of the slew
round's buffers in it, so the three ahead of the input buffer
(``hold4328``, ``hold2654``, ``hold4329``, about 38 ps each at SS) are not
needed for hold. Sizing the input buffer instead reaches -42.7 ps (BUFx4f),
-31.6 ps (BUFx6f) and -32.8 ps (BUFx8), so sizing alone does not close the
path. The slow clock pins all hang on ``clknet_leaf_1_clk_core_regs``, the
near half of the leaf that the round split: a BUFx16f or BUFx24 leaf buffer
in place of its BUFx12 leaves 11 or 12 pins over 60 ps (worst 68.2 ps), so
the wire, not the driver, sets the slew, and the leaf needs a further
split. Neither repair was made in this run.
