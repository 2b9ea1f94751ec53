=====================================================
Run 71: the top routed by make on the run 70 models
=====================================================

Run 71 is the ``make`` build of the top flow of commit f1f0b78 on the lane
of run 56 with the lane models of run 70, in a second build folder. The
lane's views were written by ``make`` on four threads and every view
passed its self-check (FLW-0102). The top ran as ``make THREADS=4 top-grt``
(floorplan to clock tree in the session before, global route in this
one), ``make THREADS=8 top-route`` and ``make THREADS=4 top-scan``. The
straps stage's database was written to GDS by the make flow's export
commands in a scratch folder, and the sign-off command ran eleven items on
it, on four jobs. The ECO was not run, because its route does not finish
in the time that was left (run 72).

The detailed route session failed after its last command. Commit 37f3349
changed ``flow/ctu_top/route.tcl`` while the session ran, and OpenROAD
reads its script as it goes, so after writing ``5_2_route.odb`` it read
a line of the new file and stopped with ``STA-0161`` at line 172. The
database had been written, but the stage's stamp was not, so the straps
and scan stages ran with ``-o`` on the route's stamp.

1 Global route
==============

The global route reached no overflow after 34 extra iterations (41 min 32
s of the stage's 113 min on four threads, against 18 iterations and 61 min
in run 69). The table below gives the stage's figures on the scaled
estimate.

.. table:: Run 71, global route and repair of the top, SS, scaled estimate

   ============================ ============ ============ ===============
   Figure                       Before       Repair's end Stage report
   ============================ ============ ============ ===============
   func setup WNS               -803.9 ps    -5.9 ps      -81.7 ps
   Hold WNS                     -39.2 ps     +10.0 ps     -31.1 ps
   Cells                        -            -            51,349
   Hold buffers                 2,487        1,802 logged 5,521, 5.00%
   SLVT share                   -            -            2.72%
   ============================ ============ ============ ===============

The repair of slew and long wires added 2,529 buffers on 1,235 nets and
took setup to -284.1 ps. Between the repairs' end and the report the
stage lost 76 ps of setup and 41 ps of hold, as run 69 did; run 76 finds
the setup lost on wires of buffers that the setup repair inserted, which
the repairs' own view reads shorter. The hold
repair logged 1,802 buffers and left 3,034 new cells named ``hold*``.

2 Detailed route
================

The route ended with no marker after 15 iterations in 3 h 26 min (12,336
s) on eight threads, beside three to seven threads of other jobs, at a
peak of 24.3 GB. The markers of each iteration were 34,683, 11,352,
9,725, 2,131, 1,195, 724, 480, 341, 190, 107, 30, 22, 21, 21 and 0. The
M3 marker that runs 59, 65 and 69 left beside ``clock_trunk_2`` is gone:
the tree stage had moved the trunk buffers' outputs clear of the M5
straps (commit 6a5d631).

3 Sign-off items
================

The table below gives the command's items on the straps stage's database
(``5_3_straps.odb``), ahead of the scan enable stage and the ECO, beside
run 69.

.. table:: Run 71, sign-off items on the routed top without ECO

   =========== ====== ================================================ ===========================
   Item        Result Run 71                                           Run 69
   =========== ====== ================================================ ===========================
   placement   pass   4 of 4                                           pass
   grid        pass   7 of 7                                           pass
   macros      pass   11 of 11                                         pass
   parasitics  pass   3 of 3                                           pass
   lvs         pass   7 of 7                                           pass
   ir          pass   0.76% on VDD, 0.81% on VSS, against 2.5%         0.76% VDD, 0.95% VSS
   routing     pass   6 of 6, no marker                                1 marker
   slack       fail   func setup -97.7 ps at SS (191 endpoints), hold  -82.9 ps (229), hold
                      -10.3 / -19.3 / -29.5 ps at SS / TT / FF         -14.1 / -19.2 / -36.0 ps
                      (884 endpoints at FF)                            (685 at FF)
   electrical  fail   419 pins over the slew limit at SS               495
   clocks      fail   port skew 103.0 ps against 44.4 ps (1 of 312)    54.7 ps (2 of 312)
   antenna     n/a    the kit has no antenna rules                     n/a
   =========== ====== ================================================ ===========================

.. code-block:: text

   FAIL  slack        35 of 42 items passed, 504 s
         fail setup/func/SS: -0.097725 ns (at least 0), u_playout.phase_reg/QN to u_playout.u_scheduler.gen_lane[0].head_tag[29]_reg/D; 191 of 29246 endpoints miss, by 4.378 ns in all
         fail hold/func/FF: -0.029468 ns (at least 0), u_playout.gen_lane[4].even_address[0]_reg/QN to u_playout.u_scheduler.gen_lane[5].release_time[25]_reg/SI; 884 of 29230 endpoints miss, by 6.142 ns in all
   FAIL  electrical   7 of 13 items passed, 503 s
         fail slew/func/SS: 419 pins over; worst _41040_/A 0.8953 ns (at most 0.32), place18057/A 0.895 ns (at most 0.32)
   PASS  routing      6 of 6 items passed, 576 s

The worst setup path now starts at ``u_playout.phase_reg``, the start of
the scheduler paths on which run 76 found the setup repair's buffers at
the ends of long wires.
The three worst slew pins are sinks of ``net25743``, driven by a BUFx24
that the global route stage's setup repair added (``rebuffer25743``) and
routed over some 280 um from x = 400 um to x = 238 um on M2 to M7 with
229 vias, out to two sinks 90 um further south. The repair read that net
on its own view; the ECO's slew repair would take it up.

At FF, 531 of the 884 hold misses start or end at a lane pin, the worst
-19.8 ps from lane 4's ``ing_data[116]`` into the ingress arbiter and
-17.4 ps into lane 1's ``egr_data[88]``. The lane model of run 70 shows
these, where the model before it read the boundary 14 to 45 ps
optimistic (run 67). One setup miss at SS starts or ends at a lane pin.

The port skew's early register is again the column 0 reset copy, now
102.9 ps ahead of the mean at SS (459.4 against 562.3 ps), 87.3 ps at TT
and 79.2 ps at FF. This tree was built before run 73's port register
pads. Run 75 read 107.5 ps at SS on this top's global route database
with the trunk's rule taken off for the estimate, 4.5 ps from the routed
figure, against 76.8 ps on the stage's own ruled estimate.

.. code-block:: text

   FAIL  clocks       7 of 10 items passed, 1272 s
         fail port_skew/func/SS/clk_core: 0.10295 ns (at most 0.0444), u_clock_reset.g_column[0].column_reset_n_reg/CLK at 0.4594, mean 0.5623; 1 of 312 port registers over
   SIGNOFF FAIL ctu_top_route (not signed off): 7 passed; failed: slack, clocks, electrical

The picture ``runs/ctu_top_route.png`` is drawn from the straps stage's
DEF by ``flow/ctu_top/picture.py``.

4 Not checked
=============

The ECO was not run on this top, so none of its figures is final. The
scan enable stage's database was not timed by the command. Flat timing
was not run on it.
