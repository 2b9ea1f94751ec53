================================================
Runs 31 and 32: the lane's repair at global route
================================================

Run 18's routed lane missed sign-off by small amounts that the post-route
ECO could not repair: a set_max_delay crossing into tx_clk by 10.7 ps,
func hold at FF by 5.3 ps, shift hold on the receive chain's first hop by
31.2 ps, and 31 pins of one net over the slew limit. The global-route stage
now repairs to margins, and a second session repairs shift-mode hold on
global-route parasitics. Both runs used commit 22609b2's lane flow (run 31
with its first margins) in a scratch copy of the repository, from the same
placement and tree as run 18, on eight threads.

.. table:: Lane after global route and repair, SS and FF

   ============================ ============== ============== ==============
   Figure                       Run 18         Run 31         Run 32
   ============================ ============== ============== ==============
   setup, slew, hold margins    0, 0, 6 ps     20 ps, 30%,    20 ps, 30%,
                                               15 ps          8 ps
   clk_core setup               +5.2 ps        +11.6 ps       +16.3 ps
   all groups setup             not reported   +7.8 ps        -0.2 ps
   clk_core hold                -2.7 ps        -15.6 ps       -19.9 ps
   shift hold margin            none           15 ps          15 ps
   shift hold                   not repaired   not reached    +7.3 ps
   hold buffers (cell area)     4.99%          7.32%          5.68%
   cells                        23,536         24,995         23,995
   ============================ ============== ============== ==============

At a hold margin of 15 ps, run 31's func repair found 1,905 endpoints
within the margin and raised the hold buffers to 7.32% of the cell area,
against a budget of 8%. Its shift session then stopped in its first global
route with ``GRT-0116`` on a database that had routed clean in the func
session, so the shift session's first route, which only gives the repair
its parasitics, now allows congestion, and the route after the repair
decides. Run 32 repaired func hold to 8 ps and shift hold to 15 ps (280
buffers): shift hold +7.3 ps.

The func hold that stays (-19.9 ps at FF) is the hop from ``scan_in[0]`` to
``core_reset_n_reg/SI`` (``RSZ-0064``). The register's clock arrives 62 ps
after the mean arrival that the port delays count from, and its setup at
SS has 16 ps left, so a hold buffer would break setup. This is the window
of the chain ports' budget noted in the README's known weaknesses.

Run 32's detailed route was killed by the kernel's out-of-memory handler
60% into its first optimization iteration (13,102 markers after the first
pass, 12.3 GB), while other jobs held 34 GB. A second start was stopped early to
free the cores for the top's route. A third, on six threads beside the
top's route, reached no marker after ten
iterations (13,102, 2,921, 2,322, 320, 151, 46, 18, 13, 13, 0), in 2 h
31 min. The lane's views for the top are still run 18's.

Extracted and read for each corner, the routed lane missed more than run
18 did (run 18's clk_core setup alone was not read with the matching
extraction):

.. table:: Run 32 on extracted parasitics, against run 18

   ================================== ============ ============
   Figure                             Run 18       Run 32
   ================================== ============ ============
   tx_clk crossing (set_max_delay)    -10.7 ps     -40.0 ps
   clk_core setup                     not read     -15.5 ps
   func hold, FF                      -5.3 ps      -7.8 ps
   ================================== ============ ============

The crossing from the transmit FIFO's entries to ``pcs_tx_block[5]_reg``
read -0.2 ps at global route and -40.0 ps extracted, so a setup margin at
global route does not cover it. Its 20 cells of read multiplexing fill
the 888 ps budget, and the path needs a shorter read structure rather than
a larger margin. The clk_core miss is the hop from ``scan_in[0]`` to
``core_reset_n_reg/SI``, where the hold buffers of the margin now cost
setup. The worst hold is on ``entry_low[27]_reg/D``.

The flow's ECO stage then repaired hold (102 buffers, ``RSZ-0064`` left a
few endpoints) and began its detailed route, which had not ended when this
record was written.
