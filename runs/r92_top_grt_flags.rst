============================================================
Runs 92 and 93: the top's global route on the flagged holds
============================================================

Run 92 builds the top of the RTL with the transmit flags and the response
queue (commit 7409e9e) by ``make THREADS=8 top-grt``
(cores 6 to 13), from its synthesis in the build folder of run 89, through
placement, the clock tree and the global route stage. It is placed and given
its tree on the views of run 89's lane tree stage and routed on the views of
run 89's routed lane before its slew round, since the views of runs 90 and
91 came later. Its global route is therefore stale for ``make``, which will
route the top again on the final views.

1 Result
========

The global route converged with no overflow (``Total 8834220 2007317
22.72% 0 / 0 / 0``) and the stage took 2 h 12 min. From the stage reports:

.. table:: Run 92 against run 87 at global route

   ========================================= ============= =============
   Figure                                    Run 87        Run 92
   ========================================= ============= =============
   Setup WNS / TNS at SS (ps)                -54.0 / -413  -67.8 / -1,444
   Hold at the stage (ps)                    -20.9         -16.1
   Pins over the slew limit                  16            63
   Cell area (um2)                           8,195         8,305.2
   Hold buffers                              -             4.83% (5,506)
   Overflow                                  0             0
   ========================================= ============= =============

The worst setup paths::

   clk_core      -67.8      9  u_tod.lead[5]_reg/QN -> u_tod.g_lane[4].boundary_time[5]_reg/D
   clk_core      -64.0     14  cell_data[126]_reg/QN -> u_playout.gen_column[0].u_gate_data.u_icg/ENA
   clk_core      -54.6     14  cell_data[126]_reg/QN -> u_playout.u_scheduler.gen_lane[4].u_gate_head.u_icg/ENA

Before its repairs the stage read setup -244.5 ps and hold -93.9 ps. Its
setup repair ended at -36.5 ps on its own view, and the fresh estimate
after legalization and the incremental route lost another 31 ps, as in
runs 75 to 87.

2 Run 93
========

Run 93 is the same stage made again by ``make THREADS=8 top-grt`` (cores 8
to 14) on the views of run 91's lane, which the stage's hash requires. It
also converged with no overflow, in 2 h 8 min:

.. table:: Runs 92 and 93 at global route

   ========================================= ============== ==============
   Figure                                    Run 92         Run 93
   ========================================= ============== ==============
   Setup WNS / TNS at SS (ps)                -67.8 / -1,444 -92.2 / -1,175
   Hold at the stage (ps)                    -16.1          -12.9
   Pins over the slew limit                  63             63
   Cell area (um2)                           8,305.2        8,328.5
   Hold buffers                              4.83%          5.08%
   ========================================= ============== ==============

Its worst paths now start at ``u_clock_reset.east_reset_n_reg``::

   clk_core      -92.2     12  u_clock_reset.east_reset_n_reg/QN -> u_config.g_lane[0].u_lane_gate.enable_reg/D
   clk_core      -79.6      9  u_clock_reset.east_reset_n_reg/QN -> tod[2]_reg/D

Run 93's database is the start of the top's detailed route.

3 Not checked
=============

The top was not detail-routed, so its ECO and sign-off items are unknown
for this RTL. The time-of-day path into lane 4's boundary register is new
among the worst paths, and its cause was not traced.
