===================================================
Run 73: the top's early port register on clk_core
===================================================

The sign-off command's clocks item holds every register on a port path to
within 5% of the period (44.4 ps) of the mean clk_core arrival at the top's
registers, at SS, TT and FF. A register's arrival is taken midway between
its early and late latency with the SDC's derates, and the mean is over
all 11,664 top registers. Run 69's routed top failed the item at all
three corners (2 of 312 port registers over at SS and TT, 4 at FF), the
worst ``u_clock_reset.g_column[0].column_reset_n_reg`` at 54.7 ps early. Run 73 finds the cause at the tree stage and adds a
balance of the port registers to the tree step of
``flow/ctu_top/clock.tcl``.

Every session started from the placement of the current top build
(``3_place.odb`` of the make flow at commit f1f0b78 on run 70's lane
model). The clock stages ran with the make flow's commands in a scratch
folder (``CLOCK_STEP=tree``, ``func``, ``shift`` and ``report``, with
``TOP_BUILD_DIR`` there and ``LANE_VIEWS`` on the lane's tree views) on
three threads. The unchanged tree step repeated the build's tree report
line for line, so the build's own databases stand for the unchanged flow.
Global route was not run.

1 Measure
=========

Port skew was measured by a script of this run, kept outside the
repository. It loads SS, TT and FF in one OpenROAD session, reads the func
SDC with the tree built and estimates placement parasitics. Each
register's latency was read by a routine of the sign-off command itself,
which the script called, and port registers are counted as ``signoff help
clocks`` describes them: registers that capture from a data input outside a delay exception,
and registers that launch to an output with a delay. Both the unchanged
and the changed tree hold 312 port registers, as run 69's sign-off did.
The script fails on the unchanged tree (63.5 ps at SS). On run 69's routed
database with the sign-off command's SS extraction it repeated the
command's figures: mean 573.3 ps, the column 0 reset copy 54.7 ps early,
and 2 of 312 port registers over.

2 Cause
=======

At the tree stage one port register is over the limit. The table below
gives the earliest port registers of the unchanged flow after ``4_cts``,
as offsets from the mean arrival.

.. table:: Earliest port registers, unchanged flow, ``4_cts``, placement parasitics (ps)

   ================================================== ======= ======= ======= =========================================
   Register                                           SS      TT      FF      Clock net
   ================================================== ======= ======= ======= =========================================
   ``u_clock_reset.g_column[0].column_reset_n_reg``   -63.5   -51.6   -45.8   ``clknet_1_0__leaf_clock_branch_0_out``
   ``fab_tx_data[87]_reg``, the earliest of branch 4  -11.1   -7.1    -4.4    ``clknet_leaf_22_clock_branch_4_out``
   ``lane_egr_data[75]_reg`` and ``[78]``             +0.6    -3.3    -6.2    gate leaf of lane 0's egress
   ``u_playout.gen_lane[0].read_data[127]_reg``       +7.2    -1.2    -6.8    gate leaf of lane 0's read data
   ================================================== ======= ======= ======= =========================================

The column 0 reset copy is a port register because it is an end of one of
the top's scan chains, which are timed from and to their ports in func
mode. It is placed at (34.07, 114.48) um on the free branch 0. The tree
builder clusters a branch's registers into leaves of up to 30 within
60 um and gives each leaf a buffer, but it hung this register alone
straight on the upper net of branch 0, beside the net's seven leaf
buffers. It is the only one of the 11,664 top registers without a leaf
buffer or gate leaf in front of it. The reset copies of columns 1 to 3 sit
on leaves of about 30 registers each. The register misses one leaf buffer
and its wire, and arrives 44 ps ahead of the next register of
``free_0`` (507.6 ps against 551.7 ps at SS with derates in the tree
reports). The balance pads whole groups up to the latest group's mean and
never looks at a single register, so the register kept this lead through
the tree step. The long upper net also gave it the worst clock-pin slew of
the top, 71.9 ps at SS.

3 Tree stage and route
======================

In run 69 the routed port skew did not follow the tree stage's. Its
``4_cts.odb`` gives 10.9, 12.8 and 15.0 ps at SS, TT and FF, with the
column 0 reset copy on a leaf at -10.4 ps, and its route read 54.7, 54.1
and 54.4 ps. From tree to route the mean arrival grew by 34.4 ps at SS,
but column 0 grew much less than the others. The table below gives the
change of each branch's registers against the mean, route (sign-off
extraction) less tree (``4_cts``, placement parasitics), at SS. Columns 0
to 4 tap the trunk in that order from the root.

.. table:: Run 69, change of register arrival against the mean from tree to route, SS (ps)

   ======= =================== ===================
   Column  Free branch, mean   Gate branch, mean
   ======= =================== ===================
   0       -48.6               -39.7
   1       -10.5               -5.1
   2       +17.2               +17.3
   3       +21.7               +20.7
   4       +2.5                +1.0
   ======= =================== ===================

The port registers of column 0 lost about 45 ps against the mean with
their column (the column 0 reset copy went from -10.4 to -54.7 ps, and
lane 0's ``read_data[127]`` from -7.7 to -53.5 ps). Both branches of a
column move by about the same amount, so the change lies at or above the
column's trunk buffer. Run 74 finds it in the trunk, whose hops the tree
stage's estimate reads about 14 ps faster each than the routed
extraction, so the mean moves later at route while column 0, next to the
root, does not.

4 Fix
=====

After the last balance and before legalization, the tree step now finds
the port registers by the sign-off command's rule. Each one that is a pad
buffer or more ahead of the mean register arrival (SS, with derates) gets
pad buffers of its own in front of its clock pin, to the nearest whole
pad, and the step checks the result on the new arrivals. The tree report
(``4_1_tree.clock.rpt``) gives the port registers' earliest and latest
offsets and their pads. On this placement the step put four pads in front
of the column 0 reset copy and none elsewhere::

   [INFO FLW-0078] port registers: 1 of 312 padded, mean 577.4 ps
   [INFO FLW-0078] port registers: 0 of 312 padded, mean 577.3 ps

5 Results
=========

The changed flow ran end to end twice, the second time as committed, with
only the stop for a design without port registers and comments added.
Both runs wrote the same reports. The table below compares the unchanged
flow with the changed one. Port skew and clock-pin slew are from the
script of section 1, the other figures from the stages' own reports.

.. table:: Clock stages on the current top's placement, before and after

   ====================================== ====================== ======================
   Figure                                 Unchanged flow         Run 73
   ====================================== ====================== ======================
   Port skew, ``4_1_tree``, SS/TT/FF      63.5 / 51.6 / 45.8 ps  19.3 / 9.3 / 11.8 ps
   Port skew, ``4_cts``, SS/TT/FF         63.5 / 51.6 / 45.8 ps  19.3 / 9.3 / 11.8 ps
   Column 0 reset copy, SS/TT/FF          -63.5 / -51.6 / -45.8  +19.3 / +6.8 / -1.9
   Port registers over 44.4 ps            1 of 312               0 of 312
   func setup WNS / TNS (SS, FF)          -0.6 / -0.7 ps         -0.6 / -0.7 ps
   func hold WNS                          +3.5 ps                +3.5 ps
   shift hold WNS (scan_clk)              +5.0 ps                +5.0 ps
   Hold buffers after ``4_cts``           2,487                  2,481
   Pad buffers of the tree step           315                    319
   Latest register, SS / FF, no derates   606.0 / 369.7 ps       606.0 / 369.7 ps
   Register spread, SS / FF, no derates   122.6 / 90.4 ps        113.0 / 80.9 ps
   Worst clock-pin slew, SS               71.9 ps                54.6 ps
   Cells after ``4_cts``                  45,701                 45,699
   Tree step time, three threads          150 s                  175 s
   ====================================== ====================== ======================

The lanes' pin arrivals and the macro leads are the same in both tree
reports. One pad in front of the single register added 20.7 ps at SS, 14.6 ps at
TT and 11.0 ps at FF, against 18.2 ps a pad that the group balance had
measured at SS. Four pads therefore leave the register 19.3 ps late at SS
and 1.9 ps early at FF.

6 Not checked
=============

- Global route, detailed route and the sign-off command were not run on
  the changed tree, so every figure of section 5 rests on placement
  parasitics.
- If the route moves column 0 as it did in run 69 (section 3), the port
  registers of column 0 would read at SS about -29 ps (column 0 reset
  copy), -32 ps (``read_data[127]``) and -39 ps (``lane_egr_data``), and
  at FF about -46 ps, -42 ps and -42 ps. That is an estimate from run 69's
  changes, but it means the routed clocks item can still fail at FF until
  the balance sees the trunk's routed hop delay (run 74).
- Only port registers are padded on their own. No other register hangs on
  an upper net in this tree, but the builder can do so again on another
  placement.
- The step stops when it finds no register on a port path
  (``FLW-0079``). The stop was seen once, on the changed tree read without
  its SDC, but not inside a whole tree step.
- The figures rest on the typical-only model of the SRAM macro and are
  estimates.
