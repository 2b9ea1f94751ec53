======================================================
Run 89: lane of the flagged holds, and its area budget
======================================================

Run 89 builds the lane of the RTL of commit 7409e9e by
``make lane-final lane-views`` in a new build folder: synthesis to global
route on eight threads, the detailed route on ten (cores 0 to 9). In that
RTL the core side passes two flags with each cell (sequence gap, and a drop
at the full FIFO before it), and the output holds block 0 after a gap to the
multiple of seven slots that its arrival gap gives and a late cell without a
gap to the wait of the run's first block 0 (interface specification 6.1).

1 A measure that did not fit
============================

A first version of the mend measured the client time lost ahead of each
cell exactly, from its tag step times the ``tx_clk`` rate, which a new unit
counted against the time of day. It passed the lane bench, including
far-end receive pauses within the spread of cells on time, and its global
route met setup (+14.1 ps). It did not fit the lane. The flow sizes the
outline from the synthesized area, and the lane's locked outline of 114.480
x 57.240 um holds at most 3,224 um2 of synthesized cells at 58% placed
utilization. From the stage logs::

   RTL                          synthesized area   die (um)
   committed (run 84)           3,176.1 um2        114.480 x 57.240
   tag and rate measure         3,580.4 um2        120.960 x 60.480
   flags (this run)             3,208.1 um2        114.480 x 57.240

The 120.960 x 60.480 um die is 7,316 um2 against the limit of 6,600 um2,
and the top's floorplan on it stopped (``FLW-0133``, an M6 strap across a
lane edge, on a die of 484.704 x 242.190 um). A synthesis of each unit on
its own put the measure's cost at 267 um2 in ``lane_tx_unpack`` (the tag
step and its product with the rate), 99 um2 in the rate counter and 63 um2
for the loss field in the FIFO's spare bits. The flags cost 32 um2, which
leaves 16 um2 below the size at which the outline would grow.

2 Result so far
===============

.. table:: Run 89 against run 84

   ========================================== ============ ============
   Figure                                     Run 84       Run 89
   ========================================== ============ ============
   Synthesized area (um2)                     3,176.1      3,208.1
   Placed utilization                         57.32%       57.91%
   Cells at global route                      23,299       23,848
   Setup / hold at global route, SS (ps)      +42.8 / +5.8 +17.2 / -14.5
   Hold buffers at global route (um2)         -            196.3
   ========================================== ============ ============

The worst setup path at global route is in the servo
(``servo_offset[1]_reg`` to ``u_servo.stage4_delta[37]_reg``, 21 cells).

3 Route, ECO and sign-off
=========================

The detailed route took 58 min on ten threads and the ECO 33 min, its own
route 29 min of that. The final stage report reads setup +21.9 ps and hold
+0.5 ps at SS and FF in ``func``, with 2,718 hold buffers (198.1 um2, 4.85%
of cell area). The sign-off command (``signoff run -j 6 --record``) ended::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst _19319_/A 0.3476 ns (at most 0.32)
   FAIL  rtl          4 of 5 items passed
         fail registers: 3194 of 6383 registers' next states differ from the RTL
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 101.88 ps (at most 60), tod_q[2]_reg/CLK; 13 of 6426 pins over
   SIGNOFF FAIL ctu_lane (not signed off): 24 passed; failed: rtl, clocks, electrical

The stage report had listed the three slew misses as well (``_19319_/A``
and ``_19302_/A`` on the net of ``tod_q[30]_reg/QN``, and
``prb_t1_q[5]_reg/SI``), and no stage fails on them. The clock misses are
on two leaves: ``clknet_leaf_0_clk_core_regs``, a BUFx12 driving 31 port
registers (``tod_q``, ``ofs_value``, ``egr_data_q``) spread along the south
edge, at 88 to 102 ps, and ``clknet_leaf_3_clk_core``, seven clock gates
at 64 ps. Run 90 repairs both. The ``rtl`` item passes on run 84's lane
with the same command, so its failure belongs to this RTL or netlist; the
equivalence of the synthesized netlist with the RTL is followed up in run
90's record. The mutant item passed with five survivors, four of them new
(lines 125, 146, 154 and 232 of ``lane_tx_out.sv``).
