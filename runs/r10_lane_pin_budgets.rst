==========================================
Run 10: lane with PCS budgets at its pins
==========================================

Run 9 showed that the top cannot meet hold at the PCS ports when the lane
counts its PCS budget from the mean arrival at its own registers. The top
has no register on rx_clk or tx_clk, so its PCS budget is taken at the
clock port, while the lane's model asked for data about 72 ps after its
rx_clk pin at FF. The top then added 16,845 hold buffers, 12,720 of them in
the edge bands, and global routing overflowed.

The lane now times its PCS ports against rx_clk and tx_clk at its own pins
(``against = "pin"`` in its configuration, plain ``-clock`` in its SDC), so
its own hold repair delays the PCS inputs behind its receive tree. Its FF
model now asks for -56 ps of hold at ``pcs_rx_block[0]``.

Global routing reserves M2 at 0.50, M3 at 0.35 and M4 to M6 at 0.10 to 0.15,
in place of a flat 0.20. In run 8 the router began with 13,610 markers, four
fifths of them on M2 and M3, and M5 carried a twentieth of the wire.

.. table:: Lane per stage, SS setup and worst hold of SS and FF (ps)

   ================== ======== ============== ======= ============= ===========
   Stage              Cells    WNS / TNS      Hold    Hold buffers  Area (um2)
   ================== ======== ============== ======= ============= ===========
   3_place            19,681   +28.6 / 0      +11.2   -             3,655.1
   4_cts, func        22,960   -              -       1,688 (3.0%)  4,054.8
   4_cts, shift       -        -              -       2,575 (4.6%)  -
   5_1_grt, before    23,282   -40.7 / -77.6  -31.3   -             4,057.1
   5_1_grt            23,477   -63.9 / -63.9  -0.5    2,731 (4.9%)  4,072.4
   ================== ======== ============== ======= ============= ===========

Global routing had no overflow (M2 66%, M3 51%, M4 57%, M5 19%, M6 35% of
the derated capacity). The worst path after repair is the chain input::

   clk_core      -63.9      1  scan_in[0] -> ing_data[64]_reg/SI

Its input buffer drives 32 fF to the chain's first flop, which stands far
from the ``scan_in[0]`` pin, and the window of 700 ps outside and 0 ps hold
leaves too little for the wire. The lane's chains begin wherever the
serpentine starts; the top's own chains now end near their pins
(``end_chain_near_pin``), and the lane needs the same at its chain inputs.

clk_core skew rose from 31.9 ps at the tree to 74.6 ps at global route
(insertion 261 to 336 ps, mean 285 ps), against 43.9 ps in run 7. The late
leaves were not traced in this run.

Detailed routing took 12,791 markers after its first iteration, then 2,797,
2,167, 324, 78, 41, 19, 19, 6 and 0, and finished after 3 hours 2 minutes
on eight threads (15 h 25 min of CPU, 12.1 GB at its peak)::

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 201738 um.
   [INFO DRT-0267] cpu time = 15:25:17, elapsed time = 03:01:46, memory = 9681.20 (MB), peak = 12074.49 (MB)

The fill step that follows then stopped, and the routed database was never
written::

   [ERROR DPL-0050] No fillers found for RVTN.
   Error: route.tcl, 87 DPL-0050

The fill list held LVT fill and decap cells only, and the filler placer
matches each gap's implant to its neighbours, so the RVT cells of the lane
found no filler. Fill now takes the cells of every threshold (tried on the
globally routed lane: 24,714 fillers placed, ``check_placement`` clean),
and both levels write the routed database before antennas and fill.

The route time is the lane's main cost: the per-layer adjustment cut the
first iteration's markers by 6% only, and the last markers stayed between
x = 27 and 33 um, y = 15 and 42 um for several iterations of 20 to 25
minutes each. The lane must be routed again from the floorplan, since its
chains now also begin near their ``scan_in`` pins.
