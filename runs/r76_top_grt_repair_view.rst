======================================================
Run 76: where the top's global route stage loses setup
======================================================

Run 76 asks why the repairs at the top's global route end near closure on
their own view while the stage's report, taken after legalization and the
incremental route, reads far worse (run 69: -24.7 / +10.0 ps to -62.3 /
-35.3 ps, run 71: -5.9 / +10.0 ps to -81.7 / -31.1 ps). It ran the global
step of ``flow/ctu_top/route.tcl`` of commit f1f0b78 on run 71's tree
(``4_cts.odb``) in a scratch folder on three threads (6,834 s, 2.6 GB),
with the repairs split so that a fresh estimate could be taken between
them: each fresh estimate follows ``detailed_placement``,
``global_route -end_incremental`` and ``estimate_parasitics
-global_routing``. A second pass of setup and hold repair was added at the
end. The scratch script is not part of the flow.

1 Result
========

The global route itself repeated run 71's figures before repair (setup
-803.9 ps, hold -39.2 ps). The following table gives the worst slacks at
SS and FF over all path groups at each point (ps).

.. table:: Run 76, worst slacks through the global route stage

   ========================================= ====== =====
   Point                                     Setup  Hold
   ========================================= ====== =====
   After the full global route               -803.9 -39.2
   After repair_design, repair's view        -284.1 -39.2
   After repair_design, fresh estimate       -285.1 -40.2
   After setup repair, repair's view         -8.9   -40.2
   After hold repair, repair's view          -8.9   -4.2
   After both, fresh estimate                -143.4 -1.7
   Second setup and hold repair, its view    -124.2 +10.0
   After the second repair, fresh estimate   -127.9 +9.9
   ========================================= ====== =====

The repair of long wires and slew keeps its view. The loss shows between
the repairs' own view and the fresh estimate after both timing repairs,
the legalization and the incremental route: the repairs read setup
unchanged at -8.9 ps, while the fresh estimate reads -143.4 ps at
``u_playout.u_scheduler.gen_lane[4].count[4]_reg/D``, one of the
scheduler paths from ``u_playout.phase_reg`` that run 71's stage report
also lists. On that path two buffers that the setup repair added
(``rebuffer25708`` and ``rebuffer25707``) sit at the ends of wires that
the fresh estimate reads at 70.7 and 91.0 ps, with 214.7 and 273.9 ps of
slew at their inputs. Run 71's worst slew pins sit on such a net as well
(``rebuffer25743``). Legalization after the hold repair moved cells by up
to 20.4 um. A second repair on the fresh estimate recovers 15.5 ps of
setup only, and its own view then agrees with the fresh estimate within
4 ps.

The hold repair logged 6 inserted buffers in this session, although hold
moved from -40.2 to -4.2 ps, and run 71's logged 1,802 while 3,034 new
cells named ``hold*`` appeared, so the logged count is not the number
of buffers that the repair leaves in the database.

2 Cause, so far
===============

The repairs' view does not see the wires of the buffers that the setup
repair inserts as the fresh estimate does. Whether those nets are routed
long by the incremental route, or the buffers are moved away by the
legalization, or the repairs estimate them on shorter wires, was not
separated, and neither was the hold repair's share. A second repair pass
does not mend it, so the stage keeps one pass.

3 Not checked
=============

No fresh estimate was taken between the setup repair and the hold repair,
and only the worst path was traced cell by cell. Thread count
differed from the make build (three against four), and the hold repair
logged a different number of buffers there. Nothing was detail-routed.
