..
   ============================================================================
   integration.rst
   Clocks, resets, obligations and hand-off for the chip
   ============================================================================

============================
Slope-CTU integration notes
============================

1 Block
=======

``ctu_top`` is a hard block of 458.784 by 229.230 um (2:1) in ASAP7, routed
on M1 to M7. It contains eight placed copies of the lane partition
``ctu_lane`` (``u_lane0`` to ``u_lane7``, each 114.480 by 57.240 um and
routed on M1 to M6) and 16 ``fakeram_256x128`` macros, and carries eight
CPRI option 8 or 16GFC client lanes between their PCS and the cell fabric
with a fixed latency. The chip carries four of these blocks, for 32 client
ports. The outlines are those of the placed top of run 11 and the placed
lane of run 49.

Since commit 863e113 each lane's receive and transmit clocks are muxed for
scan in the top, and since commit c1be0b3 the last stage of the core reset is
a register of its own in each region. The block is not signed off. The lane of
the current RTL is routed by ``make`` and passes the sign-off command's checks
of the layout (run 84). The top of the current RTL is being laid out (run
85), and the top was last detail-routed before the RTL change of commit
82f3914 (run 81). The hand-off views of section 10 and every figure that needs the final
databases (clock insertion, IR drop, chain lengths, slack) come from the final
run and are left out of these notes.

2 Clocks
========

2.1 Clock inputs
----------------

The block's clock inputs are listed below. The functional clocks are
asynchronous to each other.

.. list-table:: Clock inputs
   :header-rows: 1
   :widths: 18 14 20 8 40

   * - Port
     - Frequency
     - Source
     - Mode
     - Requirement
   * - ``clk_core``
     - 1.125 GHz
     - chip PLL, southwest corner
     - func
     - Insertion at most 600 ps and skew at most 100 ps over every core
       register of both levels at SS, as in the neighboring blocks.
   * - ``rx_clk0`` to ``7``
     - the client's block rate, 153.6 MHz for CPRI option 8 or 212.5 MHz
       for 16GFC
     - lane's PCS, recovered
     - func
     - Keeps running while the PCS has no signal (from the PCS's
       reference, for example) and during every core reset.
   * - ``tx_clk0`` to ``7``
     - the client's block rate
     - lane's jitter cleaner
     - func
     - Has the long-term frequency of the far end's ``rx_clk`` of the same
       lane, and runs during every core reset.
   * - ``scan_clk``
     - 100 MHz
     - southwest corner
     - shift
     - Reaches the root mux only.

The constraints use periods of 888 ps, 4.705 ns and 10 ns. The transmit FIFO
absorbs phase wander only. It holds 32 blocks. At the reset value of
``TX_START_LEVEL`` (16) a cell's block 0 leaves on ``pcs_tx_block`` about 18
block periods after its beat 0 on ``egr_data``, because the output sees the
FIFO through the write pointer's synchronizer. When the next cell is checked
for space, the FIFO holds about 17 blocks, and the check sees the read side up
to two blocks late and needs seven free places. That leaves about 7 blocks (33
ns at 16GFC) before an overflow, so a transmit PCS that falls 8 blocks behind
(``pcs_tx_ready`` low for 8 cycles) can drop the next cell that arrives on
time. No filler stands in for a dropped cell, so its seven places restore the
margin and the cells after it are kept. Toward an underrun the margin is at least 11 blocks. A frequency offset
of 1 ppm between ``tx_clk`` and the far end's ``rx_clk`` uses the overflow
margin in about 33 ms at 16GFC (46 ms at CPRI option 8) and the underrun
margin in about 52 ms. Both units' ``clk_core`` should
come from a common reference. With the reset register values the servo
follows a drift between the two units' time of day of up to 275 ppm.

2.2 Clock structure
-------------------

The core clock passes one mux, the root mux ``u_clock_reset.u_core_clock_mux``
at the west end of the south strip, beside the ``clk_core`` and ``scan_clk``
pins. Its output drives a trunk along the south strip. Each lane has a branch
of its own from its column's trunk buffer (``clock_lanes_``\ *i*), which feeds
the lane's ``clk_core`` pin. The scan inputs of the lane's receive and
transmit clock muxes ``u_rx_clock_mux``\ *i* and ``u_tx_clock_mux``\ *i* are
fed across the lane on M7, from the lane branch in column 0 and from a scan
buffer on the trunk (``clock_scans_``\ *i*) in columns 1 to 3. These two stand at the lane's ``rx_clk`` and
``tx_clk`` pins on its outer edge, next to the top's ``rx_clk``\ *i* and
``tx_clk``\ *i* ports. The top has no register of its own on ``rx_clk`` or
``tx_clk``.

Every clock mux is a ``ctu_clock_mux``, an inverter ``u_select_inv`` and an
AO22 ``u_mux`` whose A1 input takes the functional clock and B1 the scan
clock, selected by ``scan_mode``. The flow gives the root mux and the 16 lane
muxes the cell ``AO22x2_ASAP7_75t_SL``. What each clock pin carries in each
mode is listed below, for lane *i*.

.. list-table:: Clock pins by mode
   :header-rows: 1
   :widths: 26 37 37

   * - Pin
     - func
     - shift
   * - ``ctu_top`` ``clk_core``
     - core clock, to A1 of the root mux
     - not used, no clock defined
   * - ``ctu_top`` ``scan_clk``
     - not used, no clock defined
     - scan clock, to B1 of the root mux
   * - ``ctu_top`` ``rx_clk``\ *i*, ``tx_clk``\ *i*
     - PCS clocks, to A1 of ``u_rx_clock_mux``\ *i* and
       ``u_tx_clock_mux``\ *i*
     - not used, no clock defined
   * - ``u_lane``\ *i* ``clk_core``
     - ``clk_core`` through the root mux, the trunk and the lane's branch
     - ``scan_clk`` on the same path
   * - ``u_lane``\ *i* ``rx_clk``
     - ``rx_clk``\ *i* through ``u_rx_clock_mux``\ *i*
     - ``scan_clk`` from the lane's branch through B1 of
       ``u_rx_clock_mux``\ *i*
   * - ``u_lane``\ *i* ``tx_clk``
     - ``tx_clk``\ *i* through ``u_tx_clock_mux``\ *i*
     - ``scan_clk`` from the lane's branch through B1 of
       ``u_tx_clock_mux``\ *i*
   * - ``u_lane``\ *i* ``scan_mode``
     - 0, no load in the lane
     - 1, no load in the lane

The lane has no ``scan_clk`` pin and no clock mux. Its ``scan_mode`` port is
kept unused, because the lane's constraints define each mode by it. In shift
mode a lane's three clock pins thus carry one clock from one branch. The top
pads each lane's ``clk_core`` pin, or its muxes where ``clk_core`` is the
later, so that the three pins receive the clock together. The lane builds its
three trees to one insertion delay at SS (within 10 ps), so the shift paths
between a lane's trees see little skew. On placement
parasitics the three pins of a lane received ``scan_clk`` within 5.8 ps of
each other at SS (run 50).

Wide register banks with a common enable are clocked through
``ctu_clock_gate``, whose test enable is ``scan_en``, so every gated clock
runs while shifting. The func constraints disable the arcs from the lane
muxes' B1 inputs, because the timer's clock search would otherwise find
``clk_core`` beside the PCS clock on every lane clock pin, even though the
case analysis on ``scan_mode`` deselects those inputs.

3 Resets
========

3.1 Reset inputs
----------------

The reset inputs are low active, asserted asynchronously and released through
synchronizers inside the block. Their minimum lengths are listed below.

.. list-table:: Reset inputs
   :header-rows: 1
   :widths: 18 30 52

   * - Port
     - Minimum length
     - Assert when
   * - ``core_rst_n``
     - 80 ns, with every clock running
     - At power-up, and to restart the block and its fabric link.
   * - ``rx_rst_n0`` to ``7``
     - 8 cycles of the lane's running ``rx_clk`` (37.6 ns at 212.5 MHz)
     - The PCS has lost block lock or its recovered clock is not valid.
   * - ``tx_rst_n0`` to ``7``
     - 8 cycles of the lane's running ``tx_clk`` (37.6 ns at 212.5 MHz)
     - The jitter cleaner is unlocked or the transmit PCS restarts.

A reset acts only while its clock runs, so ``rx_rst_n`` must be held for 8
cycles of a running clock after the clock has recovered. The resets need no
order among themselves. The block itself needs about 22 ns of core reset, two
``rx_clk`` edges of receive reset and five ``tx_clk`` edges (23.5 ns) of
transmit reset. The core reset's 80 ns is the time that the fabric is given
for its link-down handling (section 5), and ``fab_link_up`` stays low at least
as long as ``core_rst_n``. Both testbenches apply these minimum lengths, the
top testbench in ``test=core_reset``, ``test=lane_reset`` and
``test=reset_all`` and the lane testbench in its ``test=resets``, and both
pass on commit 054feac.

A change of a lane's client rate, and so of its ``tx_clk``, is made while
its ``tx_rst_n`` is low. The transmit reset restarts the lane's measure of the
``tx_clk`` period, which is known again within 80 ``tx_clk`` cycles after
``tx_rst_n`` rises. Cells that reach the lane before then leave without the
holds that keep far-end losses and pauses (interface specification 6.1). A
load of the time of day does not disturb the measure.

A core reset during which a lane's ``rx_clk`` or ``tx_clk`` stops does not
clear that lane's ingress buffer or transmit FIFO, and the lane can then send
stale cells or lose cells until the next core reset with every clock running.

3.2 Core reset path
-------------------

``core_rst_n`` is synchronized once, by ``u_clock_reset.u_core_reset_sync``
beside the root mux, and reaches every core register of both levels through
four more stages, so the whole core domain leaves reset in one cycle. Stages 1
and 2 are in ``top_clock_reset``, and stage 2 drives every lane's
``core_rst_n`` pin. A lane adds its pin register (``core_reset_n_reg``) and a
unit stage (``pin_reset_n_reg``). The top adds stage 3 and a last stage that
is a separate register for each region, placed in that region and kept apart
in synthesis. These 13 registers are listed below, each under
``u_clock_reset``.

.. table:: Region copies of the last core reset stage

   ========================================== ===== ==========================================
   Register                                   Count Region
   ========================================== ===== ==========================================
   ``g_boundary[i].boundary_reset_n_reg``     8     top side of lane *i*'s boundary
   ``g_column[j].column_reset_n_reg``         4     macro column *j* (lanes *j* and *j* + 4)
   ``east_reset_n_reg``                       1     east logic and ``fab_link_up``
   ========================================== ===== ==========================================

``fab_link_up`` is 0 no later than the fifth rising edge of ``clk_core`` after
``core_rst_n`` falls, and is first sampled at 1 at the eighth rising edge
after ``core_rst_n`` rises. Each lane's ``rx_rst_n`` and ``tx_rst_n`` pass
one port buffer to the lane, where ``u_rx_reset_sync`` and ``u_tx_reset_sync``
release them on the lane's own clocks. The core reset enters the receive and
transmit domains through ``u_rx_core_reset_sync`` and
``u_tx_core_reset_sync``. The top's synchronizer and these four in each lane
hold the only asynchronous-reset flops of the block.

3.3 Start-up
------------

The start-up sequence is as follows:

1. Start every clock and hold every reset low for at least its minimum
   length.
2. Release the core and transmit resets, in any order. Hold each lane's
   ``rx_rst_n`` low until the time of day is loaded in step 4. Cells tagged
   before the load carry tags near 0, which the far end releases at once or,
   when its time is 2^39 or more past their release time, holds at the head
   of the lane's queue for up to 34 s.
3. Wait for ``fab_link_up``. The time of day starts from 0.
4. Load the time of day once, before client traffic. A load before the
   seventh rising edge after ``core_rst_n`` rises is ignored.
5. Through configuration cells, write ``LATENCY``, ``SLEW_STEP``,
   ``PROBE_INTERVAL`` and ``TX_START_LEVEL`` (8 to 28) of each lane, and
   ``TX_CREDITS`` if the fabric holds more or fewer than 16 cells for the
   block.
6. Set ``CTRL.servo_enable`` and wait for the first update of ``OFFSET_LO``
   before client traffic, since the first update moves the offset in full.
   The update never comes while ``PROBE_INTERVAL`` is no longer than the
   probe round trip, because every response then arrives after the next
   request has been sent.

4 Port budgets
==============

Each budget is the delay that the outside of the block may take, with a
minimum of 0 ps. The budgets in mode ``func`` are listed below, with what
remains inside before the setup uncertainty.

.. list-table:: Port budgets, func
   :header-rows: 1
   :widths: 34 14 10 10 32

   * - Ports
     - Clock
     - Outside
     - Inside
     - Counted from
   * - ``fab_rx_valid``, ``fab_rx_first``, ``fab_rx_data``,
       ``fab_tx_credit`` in, ``fab_tx_valid``, ``fab_tx_first``,
       ``fab_tx_data``, ``fab_rx_credit``, ``fab_rx_credit_vc``,
       ``fab_link_up`` out
     - ``clk_core``
     - 450 ps
     - 438 ps
     - mean clock arrival at the top's registers
   * - ``tod_load``, ``tod_value`` in
     - ``clk_core``
     - 400 ps
     - 488 ps
     - mean clock arrival at the top's registers
   * - ``pcs_rx_valid``\ *i*, ``pcs_rx_block``\ *i* in
     - ``rx_clk``\ *i*
     - 1.9 ns
     - 2.805 ns
     - the clock at the ``rx_clk``\ *i* port
   * - ``pcs_tx_ready``\ *i* in, ``pcs_tx_valid``\ *i*,
       ``pcs_tx_block``\ *i* out
     - ``tx_clk``\ *i*
     - 1.9 ns
     - 2.805 ns
     - the clock at the ``tx_clk``\ *i* port
   * - ``scan_in`` and ``scan_out`` bits 3 *i*, 24 and 25
     - ``clk_core``
     - 300 ps
     - 588 ps
     - mean clock arrival at the top's registers
   * - ``scan_in`` and ``scan_out`` bits 3 *i* + 1 and 3 *i* + 2
     - ``rx_clk``\ *i*, ``tx_clk``\ *i*
     - 300 ps
     - 4.405 ns
     - the clock at the port

The top's registers are its own flops, without the lanes and the macros. The
top has no register on ``rx_clk`` or ``tx_clk``, so its PCS budgets count
from the clock at its ports, and the lane counts the same 1.9 ns from the
clock at its own ``rx_clk`` and ``tx_clk`` pins. The chain ports are timed in
func too, because the chains stay connected from pin to pin while ``scan_en``
is 0. Of the 888 ps of a lane's core chain, the lane keeps 188 ps and the
top's route from the west edge 400 ps.

In mode ``shift`` every data port, chain ports included, has 3 ns (30% of the
scan period) outside the block, counted from the mean arrival of ``scan_clk``
at the top's registers. The clock uncertainties, the drivers and the loads
that the constraints assume are listed below.

.. table:: Clock uncertainty, drivers and loads

   ================================== ==============================================
   Item                               Value
   ================================== ==============================================
   setup uncertainty                  ``clk_core`` 26.7 ps, ``rx_clk`` and
                                      ``tx_clk`` 141.2 ps, ``scan_clk`` 300 ps
   hold uncertainty                   8 ps on every clock
   on-chip variation                  5% on cells and nets, 10% on the macros
   data input driver                  ``BUFx2_ASAP7_75t_R``
   clock input driver                 ``BUFx4_ASAP7_75t_R``
   output load                        8 fF on the ``fab_*`` outputs, 4 fF on the
                                      others
   ================================== ==============================================

``core_rst_n``, ``rx_rst_n``\ *i* and ``tx_rst_n``\ *i* have no budget. The
path from ``core_rst_n`` to the top's synchronizer is bounded to 888 ps
without a hold check, and so are the paths of the lane resets to the lanes'
pins and, inside each lane, to its synchronizers. ``scan_mode`` and
``scan_en`` are static in each mode.

5 Fabric
========

The fabric ports run on ``clk_core``. The fabric's obligations are listed
below.

- It sends a cell as four beats in consecutive cycles, with ``fab_rx_first``
  at 1 on beat 0 only.
- It sends a data cell of lane *L* only against a credit of channel *L* and a
  control cell only against a credit of channel 8. It starts every link-up
  with 128 credits for each lane and 4 for control, and spends a returned
  credit no earlier than the cycle after it is on ``fab_rx_credit``.
- It takes every beat on ``fab_tx_*``, since the port has no backpressure but
  credits. It returns one credit on ``fab_tx_credit`` for each cell that
  leaves its buffer, at most one a cycle and never more than cells taken.
- It holds at least 16 of the block's cells and returns each credit on
  ``fab_tx_credit`` within 53 cycles (47.1 ns) of the cell's beat 0 on
  ``fab_tx_data``, to keep the block's full rate of one cell every four
  cycles.
- It sends nothing while ``fab_link_up`` is 0. At link-down it discards the
  cells that the block sent before, or holds them outside its credited
  buffer, and never returns their credits, neither while the link is down
  nor after it comes up.
- It finishes that link-down handling within 80 ns of ``fab_link_up``
  falling.

The last two rules keep the transmit credits exact across a core reset of the
block alone. Without them the block restarts from 16 credits while the fabric
still holds its old cells.

6 Client PCS
============

Each lane's PCS ports run on that lane's ``rx_clk`` and ``tx_clk`` and are on
the lane's outer edge, next to the PCS. The receive PCS presents at most one
block a cycle with ``pcs_rx_valid`` at 1, which is every cycle at the rated
rate. The transmit PCS takes the presented block in each cycle in which it
holds ``pcs_tx_ready`` at 1. Each cycle with ``pcs_tx_ready`` at 0 holds the
output and uses one block of the FIFO's margin, so the transmit PCS must take
blocks at the client's rate on average. ``pcs_tx_valid`` is 0 after reset
until the output starts (interface specification 6.1).

7 Time of day
=============

``tod_load`` and ``tod_value`` run on ``clk_core``. A load takes effect four
cycles after ``tod_load`` and is ignored while the core domain is in reset.
Every unit that the chip wants on a common time loads the same value in the
same cycle. A load is meant for start-up, because a load in traffic makes
queued cells due at once and the burst overflows the transmit FIFOs.

8 Scan
======

The block has 26 scan chains, each on one clock tree. The lanes' chains are
set by ``scan_chains`` in ``flow/ctu_lane/setup.tcl`` and the top's own two
by ``scan_chains`` in ``flow/ctu_top/setup.tcl``. Bits 3 *i* to 3 *i* + 2 of
``scan_in`` and ``scan_out`` connect to ``scan_in[2:0]`` and
``scan_out[2:0]`` of ``u_lane``\ *i*. The chains are listed below.

.. table:: Scan chains

   =============== ============================= ================== ============
   Bit             Chain                         Tree, func         Shift clock
   =============== ============================= ================== ============
   3 *i*           ``u_lane``\ *i*, chain 0      ``clk_core``       ``scan_clk``
   3 *i* + 1       ``u_lane``\ *i*, chain 1      ``rx_clk``\ *i*    ``scan_clk``
   3 *i* + 2       ``u_lane``\ *i*, chain 2      ``tx_clk``\ *i*    ``scan_clk``
   24, 25          the top's own flops           ``clk_core``       ``scan_clk``
   =============== ============================= ================== ============

The ports ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` are on the
west edge, across the band. To shift, ``scan_mode`` and ``scan_en`` are held
at 1 and ``scan_clk`` runs at up to 100 MHz. The root mux then passes
``scan_clk`` to the core tree, and the lane muxes pass it on from each lane's
branch to the lane's ``rx_clk`` and ``tx_clk`` pins. ``scan_en`` is also the
test enable of every clock gate, so all gated clocks run while shifting. The
functional clock inputs are not used in this mode, and ``checks/scan_shift``
holds them low. In functional mode ``scan_mode`` and ``scan_en`` are 0.

The chains are stitched by the flow after placement, so the RTL ties
``scan_out`` to 0 and only the delivered netlist has them. The top's two
chains share its flops in equal runs. The kit's scan flop has only an
inverted output, so a chain may invert. Each chain's length and polarity
follow from the delivered netlist, and ``python3 checks/scan_shift ctu_top``
prints them. The synchronizers' asynchronous-reset flops have no scan twin and
are on no chain, and the scan flops have no reset pin, so the resets do not
affect shifting. No chain crosses from one tree to another, and none ends on
the first stage of a synchronizer. No capture mode is defined for this block.

9 Floorplan and supply
======================

9.1 Pins
--------

Lanes 0 to 3 lie west to east along the north edge and lanes 4 to 7, mirrored,
along the south edge, each with its PCS pins on its outer edge. The pins by
edge are listed below.

.. table:: Pin placement

   ============================= =========== ============================================================
   Edge                          Layers      Pins
   ============================= =========== ============================================================
   north, over lanes 0 to 3      M5          ``rx_clk``\ *i*, ``rx_rst_n``\ *i*, ``pcs_rx_*``\ *i*,
                                             ``tx_clk``\ *i*, ``tx_rst_n``\ *i*, ``pcs_tx_*``\ *i*
   south, over lanes 4 to 7      M5          the same for lanes 4 to 7
   east, across the band         M4, M6      ``fab_*`` and ``tod_*``
   west, at the south strip      M4, M6      ``clk_core``, ``scan_clk``, ``core_rst_n``
   west, across the band         M4, M6      ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   ============================= =========== ============================================================

Each PCS pin lies on the die edge straight outside the lane pin that it
serves, with the receive group west of the transmit group. The block routes
signals and supply on M1 to M7, which leaves M8 and M9 over it to the chip.

9.2 Supply
----------

The supply pins are ``VDD`` and ``VSS``. Every M7 strap of the top is a
supply pin over its whole length, and the chip's grid connects to them from
above. The straps come in pairs of 0.544 um straps with a gap of 0.128 um, at a pitch
of 10.8 um outside the macro band and 5.4 um over it (0.432 to 396.988 um by
71.640 to 157.800 um). The lanes take the M7 straps on their own M6 pins.

The static IR drop is limited to 3% of the supply for a lane and the top
together, measured from the block's supply pins at the typical corner's
0.7 V. The drops of the two levels add, so the limit is split between them as
listed below. The chip's grid above the block adds its own drop.

.. table:: Static IR-drop shares

   ============ ====== ========== ================================= ===================================
   Level        Share  At 0.7 V   Measured                          Limit
   ============ ====== ========== ================================= ===================================
   ``ctu_lane`` 0.5%   3.5 mV     from the lane's M6 supply pins    ``signoff/ctu_lane.limits.toml``
   ``ctu_top``  2.5%   17.5 mV    from the top's M7 supply pins     ``signoff/ctu_top.limits.toml``
   together     3%     21 mV      sum of the two levels             ``checks/ir_share``
   ============ ====== ========== ================================= ===================================

Each macro is taken at its Liberty power plus 4 mW, and each lane at its own
sign-off run's power. The drops of this design come from the final run.

10 Hand-off views
=================

The views of each level are written into ``build/handoff/ctu_lane/`` and
``build/handoff/ctu_top/`` from the final databases, and are listed below.
*LEVEL* stands for ``ctu_lane`` or ``ctu_top``.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 10 27 23 10 30

   * - View
     - File
     - Corner
     - Mode
     - Written by
   * - GDS
     - *LEVEL*\ ``.gds``
     - none
     - none
     - KLayout from the final DEF, copied from ``build/``\ *LEVEL*\
       ``/6_final.gds``
   * - LEF
     - *LEVEL*\ ``.lef``
     - none
     - none
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Liberty
     - *LEVEL*\ ``_SS.lib``, ``_TT.lib``, ``_FF.lib``, and for the lane
       ``ctu_lane_``\ *CORNER*\ ``_shift.lib``
     - SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C, one session per corner
     - func (the lane also shift)
     - ``write_timing_model``, the lane's copied from its views
   * - netlist
     - *LEVEL*\ ``.v``
     - none
     - none
     - ``write_verilog``, scan stitched
   * - SPEF
     - *LEVEL*\ ``_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - one per corner session
     - none
     - ``extract_parasitics`` with the kit's rules file
   * - SDC
     - *LEVEL*\ ``.func.sdc``, *LEVEL*\ ``.shift.sdc``
     - TT
     - one each
     - ``write_sdc`` from ``constraints/``\ *LEVEL*\ ``.``\ *MODE*\ ``.sdc``

The make targets that rebuild the views are listed below. Each target runs
the flow stages before it that are out of date, and a stage whose inputs are
unchanged is not run again.

.. table:: Make targets for the views

   ============================================== ===================================================
   Target                                         Rebuilds
   ============================================== ===================================================
   ``make views``                                 every view of both levels
   ``make build/handoff/ctu_lane/views.stamp``    the lane's views
   ``make build/handoff/ctu_top/views.stamp``     the top's views, after the lane's
   ``make lane-final``, ``make top-final``        ``6_final.gds`` of each level, which the views copy
   ============================================== ===================================================

``flow/handoff.tcl`` writes one corner or one mode per OpenROAD session
(``HANDOFF_STEP`` of ``SS``, ``TT``, ``FF``, ``func`` or ``shift``), with its
log in ``build/handoff/``\ *LEVEL*\ ``/logs/``. The LEF and the netlist come
from the SS session. The top's Liberty view is written from the func
constraints without the clock ports' driving cells, because
``write_timing_model`` would add that delay to every arc, and it reads the
lane's model of the same corner. The lane's Liberty views are copies of the
models in ``build/ctu_lane/views/`` that the top was routed and signed off
with. The SDCs are read on the extracted layout at TT,
so each budget that counts from the mean clock arrival is written against the
clock pin of one register (``-reference_pin``), and they must be read with
the delivered netlist.

The top's netlist contains ``ctu_lane`` and ``fakeram_256x128`` as cells, so
timing the top from its netlist needs the lane's netlist, SPEF and views as
well. The top's GDS contains the lanes' GDS. The macros have an abstract only,
so their cells are empty in both GDS files and the chip must merge the
macro's layout. The top's LEF blocks M1 to M7 over the whole outline. The
macro's timing comes from a model with a typical view alone, which every
corner reads, so every figure that rests on it, the macro paths in the top's
Liberty views among them, is an estimate.

The top's own flow reads other lane views, which are not handed off.
``make lane-views`` writes ``build/ctu_lane/views/`` from the lane's final
database, and ``build/ctu_lane/views_tree/`` is written from its clock-tree
database before the top's floorplan (``make build/ctu_lane/views_tree.stamp``).
Each holds an abstract and, for each corner, a func model and a shift model.
The abstract from the final database keeps each routed shape as an
obstruction, bloated by ten times its layer's spacing on M1 to M5, which
merges most of them, and by one spacing on M6
(``flow/ctu_lane/abstract_m6.tcl``). The top's global route takes the
lanes' M6 obstructions as its own routing blockages
(``flow/ctu_top/lane_blockages.tcl``), so that it can route over the lanes
on the free M6 tracks and on M7 (run 87). ``flow/ctu_lane/views.tcl`` writes the models (``ctu_lane_SS.lib``,
``ctu_lane_SS_shift.lib`` and so on). Each setup and hold arc is a table in
clock slew (10 to 60 ps) and data slew (10 to 80 ps), measured with the
lane's derates in force, and each clock-to-output arc a table in clock
slew and load, lowered by half the spread between the output's earliest
and latest path (run 70). Their data inputs carry a ``max_transition`` of
80 ps. The top reads the func model in both modes.

11 Not checked
==============

The following was not checked on this design, or is a known limit of its
views:

- The top of the current RTL is not yet routed, so the clock insertion and
  skew, the arrivals at the lanes' clock pins, the chain lengths, the IR
  drops, slack and slew of the delivered block are not known. The lane's
  figures are those of run 84, and the last top figures are those of run 81,
  before the RTL change of commit 82f3914.
- The views in ``build/handoff/`` belong to the design before commit 863e113,
  whose lane has a ``scan_clk`` pin, and must not be used.
- Flat timing of both levels in shift mode ran on the top of run 65 and the
  lane of run 56 (run 67), but its boundary paths were not compared with
  the lane's func model in shift mode.
- The lane's model agrees with flat timing within 2.5 ps on its inputs, and
  its outputs read up to 12.0 ps of setup and 10.2 ps of hold more slack
  than flat timing (run 70), because a Liberty clock-to-output arc has one
  delay for both checks. The shift models have no arcs on the outputs
  behind the lane's clock gates (``ing_data`` among them).
- The hop from a lane's ``scan_in[0]`` to its first flop sits in a window of
  about 150 ps at SS that the chain ports' budgets leave the lane (run 47).
- The top's hand-off Liberty views model mode func only, so shift timing at
  the chip must use the netlists, the SPEF files and the shift SDC.
- Every corner is extracted with the kit's one rules file
  (``rcx_patterns.rules``), so the three SPEF files of a level hold the same
  parasitics. In the views of the design before commit 863e113 they differed
  only in their date line.
- The grid over the macro band dropped 1.07% on VDD and 1.13% on VSS on run
  42's placement of the design before commit 863e113, by the project's own
  analysis (run 43). The sign-off command's drop check has not run on it.
- The top's scan shift is simulated in Verilator, which has two states, so
  an unknown value on a top chain reads as 0 or 1 there. No capture mode,
  test patterns or fault coverage exist.
- The kit has no antenna rules, so no antenna check applies (run 41).
