===================================================
Run 92: the top's global route on the flagged holds
===================================================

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

2 Not checked
=============

The top was not detail-routed, so its ECO and sign-off items are unknown
for this RTL. The time-of-day path into lane 4's boundary register is new
among the worst paths, and its cause was not traced.
