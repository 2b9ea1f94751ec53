=========================================================
Runs 90 and 91: slew round on the lane after its ECO
=========================================================

Run 90 adds a stage (``6_2_fix``, ``flow/fix.tcl``) after the ECO of run
89's lane (RTL of commit 7409e9e), for the two slew misses that its
sign-off run found, and makes it by ``make THREADS=6 lane-final
lane-views`` (cores 0 to 5) in run 89's build folder. Commit c4406cc holds
the stage as run 91 ran it, with run 91's hold margin. The stage reads the ECO's database and the typical corner
with the slow and fast ones, and makes three repairs:

- a clock leaf whose sinks see more than 50 ps at TT is split over a twin of
  its buffer on the same input net, which takes the far half of the sinks
  (two-means on their places), so the sinks keep their depth in the tree;
- data nets over the Liberty limit are repaired to a 10% margin, and a net
  still over it gets a buffer at its driver, as in the ECO;
- hold is repaired to the ECO's margin of 6 ps.

The ECO's own access and route steps then route the changed nets in a
folder of their own.

1 Repair
========

From the stage log::

   before the repair: clock pins over 60 ps at TT 16 (worst 101.9 ps), data pins over the limit 3
   clock leaf clknet_leaf_0_clk_core_regs: 14 of 31 sinks moved to clkbuf_leaf_0_clk_core_regs_twin
   clock leaf clknet_leaf_3_clk_core: 3 of 7 sinks moved to clkbuf_leaf_3_clk_core_twin
   data nets over the slew limit given a buffer at the driver: 1
   [INFO RSZ-0032] Inserted 26 hold buffers.
   fix: 29 new cells, 27 nets to route again

The first make of the stage extracted the parasitics in the repair session
itself. Its route met 405,132 markers in the first half of iteration 0,
against 3,290 in the lane's first route, and stopped after 20 minutes on
``checkConnectivity break, net ing_data[60]`` with a segmentation fault.
The extraction's network, written into the database with the repairs, is
the one difference from the ECO's sessions, which read the SPEF from an
extraction session of their own. With the extraction in a session of its
own, the route took 1 h 2 min on six threads: 1,052 markers after
iteration 0, none after iteration 6.

2 Result
========

The sign-off command (``signoff run -j 6``, without ``--record``) passes the
items that run 89 failed on slew and misses hold at FF by 7.3 ps::

   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  slack        37 of 39 items passed
         fail hold/func/FF: -0.007297 ns (at least 0), u_servo.stage5_target[27]_reg/QN to ofs_value[23]_reg/SI; 2 of 12857 endpoints miss, by 0.008652 ns in all
   FAIL  rtl          4 of 5 items passed
   SIGNOFF FAIL ctu_lane (not signed off): 25 passed; failed: rtl, slack, record

.. table:: Runs 89 and 90 at sign-off

   ============================================ ============== ==============
   Figure                                       Run 89         Run 90
   ============================================ ============== ==============
   Clock pins over 60 ps at TT                  13 (101.9 ps)  0
   Data pins over the slew limit at SS          3 (0.3476 ns)  0
   Setup slack, SS (ps)                         +20.8          +5.2
   Hold slack, FF (ps)                          +0.5           -7.3
   Cell area (um2)                              4,088.0        4,090.4
   ============================================ ============== ==============

The missed endpoint stays on the split leaf and its launching register in
the servo does not, so the split moved the capture clock against the
launch. The twin nets and the buffers' new nets have no parasitics in the
repair session, so its hold repair worked on wire-load estimates for them
and ended at +6.2 ps where the routed lane reads -7.3 ps. The setup figure
is the ``scan_out[0]`` hop from ``egr_data_q[10]_reg``, a register of the
split leaf. Run 91 repeats the stage with a wider hold margin.

3 Run 91
========

Run 91 repeats the stage with hold repaired to 20 ps and a buffer limit of
2% of the cells, by the same make command. The repair found 5,094
endpoints under the margin and stopped at its limit with 495 buffers, at
+1.1 ps on its own view; 498 cells were new and 487 nets were routed again
(1 h 7 min, with no router marker left at its end). The
stage report reads setup +8.3 ps and hold +0.9 ps at FF. The sign-off
command (``signoff run -j 8 --record``, which renews the lane's row of
``signoff.csv``) ended::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  rtl          4 of 5 items passed
   SIGNOFF OPEN ctu_lane (not signed off): 26 passed; open: rtl

.. table:: Runs 90 and 91 at sign-off

   ============================================ ============== ==============
   Figure                                       Run 90         Run 91
   ============================================ ============== ==============
   Setup slack, SS (ps)                         +5.2           +7.8
   Hold slack, FF (ps)                          -7.3           +0.9
   Cell area (um2)                              4,090.4        4,124.6
   Wire length (um)                             197,280        198,596
   Power (mW)                                   5.187          5.190
   ============================================ ============== ==============

The ``rtl`` item fails in runs 89 to 91 with the same lines, and passes on
run 84's lane with the same command. The command leaves registers of the
same name on both sides unpaired (``flag_read``, ``flag_write``,
``stamp_read``, ``req_id`` and others). A register-paired proof of the
project's own (``checks/rtl_equiv``, ``make check-rtl-lane``) pairs every
register and proves the RTL equivalent to the synthesized netlist and to
run 91's final netlist (6,694 of 6,694 points each). It fails on a copy of
the synthesized netlist with one AND3 made an OR3, at
``u_tx_fifo.flag_write[1]``. The new RTL holds registers that equal others
in every reachable state after a transmit reset (``u_tx_fifo.flag_read``
and ``u_tx_out.stamp_read``, proven by induction), which is the likely
cause. The command's pairing method was not read, so the item stays open
as a ``tool:`` row in ``signoff/pending``.

4 Not checked
=============

The hold repair of both runs works on wire-load estimates for the nets
that the stage creates, so its margin is set from run 90's outcome rather
than derived, and run 91's 495 buffers went to the endpoints under 20 ps in
order of slack, not only to those that the split moved. Of the lane's own
checks, the hold tally (5.69% against 8%: boundary 0.67, PCS 0.82, scan
0.59, others 3.61) and the SLVT share (4.48% against 25%) pass on run 91;
the scan shift and floorplan checks were not run on it.
