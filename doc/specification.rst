..
   ============================================================================
   specification.rst
   Design, floorplan, clocking, budgets and test plan
   ============================================================================

===========================
Slope-CTU specification
===========================

1 Design
========

Slope-CTU carries eight constant-bit-rate client lanes (CPRI option 8 or
16GFC, as 64b/66b blocks) across a cell fabric with a fixed end-to-end
latency. Each lane packs seven received blocks into a cell of four 128-bit
beats, tags it with the time of day at ingress and sends it to the fabric.
Cells from the far-end unit wait in a common playout buffer and are released
to the lane's transmit FIFO when the time of day reaches the cell's tag plus
the lane's playout offset. A servo in each lane measures the path to the
far-end unit with probe cells and slews the offset by at most a configured
step per update, so the client sees no phase hit.

The ports, cell format, registers and resets are fixed by the Slope-CTU
interface specification, which the design follows throughout.

1.1 Levels
----------

The block is built in ASAP7 at 1.125 GHz as two levels, listed below. The
sizes are the customer's estimates and stand until the first synthesis
replaces them, and no cell is added to reach them.

.. table:: Levels

   ================ ============ ===================== ========================= ========
   Level            Module       Instances             Planned size              Metal
   ================ ============ ===================== ========================= ========
   lane partition   ``ctu_lane`` ``u_lane0`` to ``7``  24,000 cells each         M1-M6
   top              ``ctu_top``  one                   16,000 own cells, 16 SRAM M1-M7
   ================ ============ ===================== ========================= ========

The lane is hardened once and placed eight times. The top holds the fabric
ports, the ingress arbiter, the configuration decoder, the time-of-day counter
and the playout buffer of 16 ``fakeram_256x128`` macros behind the wrapper
``sram_256x128``.

1.2 Rates
---------

The rates that size the design are listed below. The 16GFC client is the
faster of the two and sets the rate figures that follow.

.. table:: Rates

   ================================= ==================== ===============================
   Quantity                          Value                From
   ================================= ==================== ===============================
   16GFC block rate                  212.5 MHz            14.025 Gbaud / 66
   CPRI option 8 block rate          153.6 MHz            10.1376 Gbit/s / 66
   block period                      4.706 ns
   cell period, one lane             32.94 ns             7 blocks, 37.1 core cycles
   core period                       0.8889 ns            1.125 GHz (888 ps in the SDC)
   cells offered, eight lanes        one in 4.63 cycles
   cell rate of the top, each way    one in 4 cycles      15.8% above eight lanes
   ================================= ==================== ===============================

2 Units and data flow
=====================

2.1 Lane units
--------------

The lane's units are listed below, each in a file of its own name.

.. table:: Lane units

   ======================== ============== ==================================================
   Unit                     Clock          Function
   ======================== ============== ==================================================
   ``lane_rx_pack``         rx_clk         captures blocks, collects seven into a cell
   ``lane_ingress_buffer``  rx_clk, core   ``INGRESS_CELLS`` entries of 468 bits, Johnson pointers
   ``lane_event_sync``      to core        one-cycle events across by a toggle
   ``lane_cell_tx``         core           tags, ``ing_avail``, choice at a grant, beats
   ``lane_tx_unpack``       core           sequence and fit checks, blocks into the FIFO
   ``lane_tx_fifo``         core, tx_clk   32 blocks in two banks of 16
   ``lane_tx_out``          tx_clk         start level, fillers, ``pcs_tx_*``
   ``lane_servo``           core           probes, path delay, offset slew
   ``lane_regs``            core           lane registers
   ``ctu_lane``                            reset synchronizers, pin registers
   ======================== ============== ==================================================

2.2 Top units
-------------

The top's units are listed below. All of them run on the core clock.

.. table:: Top units

   ======================== ==========================================================
   Unit                     Function
   ======================== ==========================================================
   ``top_clock_reset``      core clock root mux, core reset synchronizer and stages, ``fab_link_up``
   ``top_tod``              time-of-day counter and its distribution
   ``top_fabric_rx``        receive port, cell check, arrival stamps, dispatch
   ``top_control_buffer``   four configuration cells for the decoder
   ``top_fabric_tx``        transmit port, lane field, departure stamps
   ``top_ingress_arbiter``  nine requesters round robin, transmit credit count
   ``top_config``           configuration decoder, top registers, responses
   ``top_credit_return``    receive credits, one a cycle
   ``top_playout_buffer``   16 macros, write and read paths, egress port registers
   ``top_scheduler``        queues, head tags, release compare of each lane
   ``ctu_top``              instances, lane clock muxes, the top side of the lane boundary
   ======================== ==========================================================

2.3 Ingress path
----------------

``lane_rx_pack`` captures ``pcs_rx_block`` on ``rx_clk`` when
``pcs_rx_valid`` is 1 and collects seven blocks. The seventh block is passed
straight from the capture register, and a cell is written at the ``rx_clk``
edge after its last block is sampled. ``lane_ingress_buffer`` writes it whole
into a free entry (448 payload, 14 sync-header and 6 sequence bits) or drops
it and counts the drop when the buffer is full. The sequence number is counted
in the receive domain for each completed cell, dropped ones included, and
travels in the entry.

``lane_cell_tx`` takes the tag in the core cycle in which the cell's
write-pointer advance first shows through the synchronizer, as T(c) - 96. Tag
and cell therefore share one crossing, and a dropped or partial cell makes
neither. The lane pulses ``ing_avail`` once for each cell, data or probe, and
``top_ingress_arbiter`` keeps a count for each of its nine requesters (the
eight lanes and ``top_config``'s responses), so it never grants from a stale
request. The arbiter grants one cell every four cycles while the transmit
credit count is above zero. Every requester's beats reach ``fab_tx_data`` the
same fixed number of cycles after its grant, and beats of different
requesters never meet there.
``top_fabric_tx`` writes the requester's lane number into the header and the
departure stamp into probe cells.

2.4 Egress path
---------------

``top_fabric_rx`` registers ``fab_rx_*``, checks that each cell's four beats
are consecutive and holds the whole cell before it is passed on. It writes the
arrival stamp into probe cells and sends data cells to
``top_playout_buffer``, probe cells to their lane over ``prb_*`` and
configuration cells to ``top_control_buffer``. The playout buffer writes each
data cell into its lane's two macros. ``top_scheduler`` keeps each lane's
queue, head tag and release time, and releases the head cell in the first
cycle in which the time of day is at or after the tag plus ``ofs_value``. The
cell is read from its lane's own macros and sent on that lane's ``egr_*``
port. Lanes therefore never contend for a read path. The lane's fabric credit is
returned as the cell is read.

``lane_tx_unpack`` checks the cell's sequence number and whether it fits, and
writes its seven blocks into ``lane_tx_fifo``, two blocks a core cycle.
``lane_tx_out`` sends one block per ``tx_clk`` cycle on ``pcs_tx_block``
while ``pcs_tx_ready`` is 1, once the FIFO has reached its start level or its
oldest cell has waited the start depth.

``lane_tx_period`` measures the ``tx_clk`` period on the core clock, at the
rate of the time of day but on a count of its own that no load of the time
moves, and passes it to the output through a toggle crossing. A core or
transmit reset restarts the measure, so a change of the client rate in a
transmit reset never leaves the old period in use. ``lane_tx_unpack`` gives
each accepted cell its release step, the time of day from the beat 0 of the
cell accepted before it, less seven periods for each cell dropped at the full
FIFO in between, and the FIFO passes the step to the output beside the cell's
block 0. The output keeps a reference that follows the releases. Each block 0
leaves on the slot nearest to its step from the reference and moves the
reference a sixteenth of the way toward its own release, so the spread of
single releases and slow offset slews never move the output, while client
time lost or paused at the far end keeps its length in whole blocks
(interface specification 6.1). The step is taken from the time of day at the lane,
where releases are known to a core cycle, because arrivals seen through the
FIFO's pointer synchronizer are known only to a ``tx_clk`` cycle, and a
release spread that straddles a ``tx_clk`` edge would then move the output
by a block.

2.5 Servo and configuration
---------------------------

``lane_servo`` sends probe requests at the configured interval, answers the
far end's requests, and from each accepted response computes the path delay
and the offset term (section 6). ``top_config`` decodes configuration cells
one at a time, reaches each lane's ``lane_regs`` over ``cfg_*`` and the top's
registers directly, and sends read responses as cells through the arbiter as
its ninth requester.

Read results wait for their grants in a queue of four responses, as many as
the control buffer holds, so a read completes without waiting for the
response before it to leave. The arbiter's pending count of three bits covers
the four. The queue drains while the transmit credit count is above zero, so a
read that finds it full is held. With ``TX_CREDITS`` above zero the count
always rises again as the credits in flight come back, so such a read is
served however long the fabric holds them. Only with ``TX_CREDITS`` at 0 can
the queue stay full until a later write, and then a read that finds it full
is dropped once the count has been zero or below for 128 cycles, twice the
64-cycle credit loop of section 8, so that reads behind it cannot hold back
the write to ``TX_CREDITS`` that restores the credits (interface
specification 8).

3 Pipelines
===========

3.1 Ingress
-----------

The ingress pipeline of one cell is listed below. E0 is the ``rx_clk`` edge
that samples the seventh block, *c* the core cycle in which the cell is first
seen, *d* the cycle of the arbiter's decision and *g* the cycle of the grant
at the lane's pin. The lane is pipelined so that none of these latencies is
longer than listed, because the depth bound of section 5 rests on them.

.. table:: Ingress pipeline

   ============== ================================================================
   Cycle          Stage
   ============== ================================================================
   E0             capture register holds block 6
   E1 (next edge) cell written, write pointer advanced, or the cell dropped
   c              pointer seen through two synchronizer stages, tag T(c) - 96
   c+1            announcement register in ``lane_cell_tx``
   c+2            ``ing_avail`` on the lane's pin register
   c+3            top boundary register
   c+4            requester count, decision when the lane's turn has come
   d+1            grant register
   d+2 = g        ``ing_grant`` at the lane's pin
   g+1            lane pin register
   g+2 to g+5     beats read from the entry
   g+4 to g+7     beats on ``ing_data``
   g+6            read pointer advanced, the slot free in the core domain
   ============== ================================================================

Cycle *c* begins one to two core cycles after E1, that is 5.6 to 6.5 ns after
E0, so the tag lies within about 0.5 ns of *T* at E0. The interface allows
6 ns either way.

3.2 Receive and write
---------------------

``top_fabric_rx`` registers each beat at the port and holds a cell until its
fourth beat has arrived, then passes it on as four beats in consecutive
cycles. A cell whose beat 0 would reach the playout buffer in an odd cycle
waits one cycle in an alignment register, and each cell's write starts in an
even cycle. The write bus (data, address and write enables) is registered in
each of the four columns, fans out to the four macros there and is registered
once more next to each macro's pins. Because cells arrive at most one every
four cycles, the one-cycle alignment never makes two writes meet.

3.3 Release
-----------

The release compare takes one cycle, as a 40-bit modular compare of the time
of day against a registered release time (tag plus offset). It is computed
from T(c+1) a cycle ahead, so its register is 1 in cycle *r*, the first cycle
in which T(r) is at or after the release time. The whole cell is in the
transmit FIFO within 11 cycles, fixed for every cell and lane. The stages are
listed below, counted from the compare register.

.. table:: Release pipeline

   ======== ==================================================================
   Cycle    Stage
   ======== ==================================================================
   r        release compare register
   r+1      read address register in the pin channel, one cycle later when
            waiting for read parity
   r+2      macro access
   r+3      read data register in the pin channel
   r+4      parity compensation (skipped after a parity wait) and the top's
            egress port register
   r+5      beat 0 on ``egr_data``, lane input register
   r+7      block 0 written into the transmit FIFO
   r+10     blocks 5 and 6 written
   r+11     spare, the whole cell in the FIFO
   ======== ==================================================================

4 Playout buffer
================

4.1 Organization
----------------

The buffer is 16 ``fakeram_256x128`` macros, two for each lane. Lane *L*
owns an even macro, holding words 0 and 2 of each cell, and an odd macro,
holding words 1 and 3. Cell slot *s* (0 to 127) of lane *L* keeps word *w* at
address 2 *s* + (*w* div 2) of the macro of parity (*w* mod 2), as listed
below. Each lane therefore holds 128 cells, and its queue of 128 slots matches
its 128 receive credits.

.. table:: Words of slot s

   ======= ===================== ===========
   Word    Macro                 Address
   ======= ===================== ===========
   0       even (with header)    2 s
   1       odd                   2 s
   2       even                  2 s + 1
   3       odd                   2 s + 1
   ======= ===================== ===========

The queue of 128 cells holds 128 x 32.94 ns = 4.2 us of one lane's traffic.
The offset less the path delay must stay below that, or the queue fills and
the fabric runs out of the lane's credits. With the reset ``LATENCY`` of
1.024 us a lane keeps at most about 31 cells queued.

4.2 Parity schedule
-------------------

Macro accesses follow the parity of the core cycle, counted by a free-running
bit cleared by the core reset. An even macro is written in even cycles and
read in odd cycles, and an odd macro the reverse. A cell's write starts in an
even cycle and its read in an odd cycle. A cell thus occupies each macro in
every other cycle, as listed below for a write starting in an even cycle *e*
and a read starting in an odd cycle *o*.

.. table:: Macro accesses of one cell

   ======= ======================= =======================
   Cycle   Write (from *e*)        Read (from *o*)
   ======= ======================= =======================
   +0      even macro, word 0      even macro, word 0
   +1      odd macro, word 1       odd macro, word 1
   +2      even macro, word 2      even macro, word 2
   +3      odd macro, word 3       odd macro, word 3
   ======= ======================= =======================

A write and a read of the same lane therefore never meet on one macro. A
release that finds the read parity wrong waits one cycle at the read address
register, and its egress stage then skips the one-cycle compensation
register, and each cell reaches ``egr_data`` in r+5.

4.3 Head fetch and bypass
-------------------------

After each release the head tag of the next cell is read from word 0 in the
even macro in the next free odd cycle. When the queue was empty the head tag
is taken from the write path as word 0 is written. The release time register
is the head tag plus the lane's ``ofs_value`` and is recomputed every cycle,
so a change of the offset applies to a head cell that waits. The 40-bit add
and the 40-bit compare are separate stages.

The pipeline keeps the two rules below. Both were settled in writing the
playout model of section 13.2, which checks them.

- A lane's releases are at least four cycles apart, because a release that
  needs no parity wait followed three cycles later by one that waits would
  put two cells on the egress port in one cycle.
- When a cell's word 0 is written in the cycle of a release that empties the
  queue, that cell is the next head and is fetched, because the bypass has
  already passed it and the lane would otherwise never fetch a head again.

4.4 Macro timing
----------------

Each macro has 138 inputs (128 data, 8 address, write and chip enable), so
the buffer has 2,208 macro inputs. The macro's model asks 50 ps of hold at
every corner, and with 8 ps of hold uncertainty an input needs 58 ps from the
clock at the macro's pin. A scan flop next to the pin gives about 57 ps at
the fast corner, and nearly all inputs would need buffers (section 12.4).
Each pin channel's two macros are therefore clocked from their own leaf, set
about 45 ps ahead of the leaf of their input registers. The amount is
derived below.

.. table:: Early macro leaf

   =========================================================== ===========
   Item                                                         ps
   =========================================================== ===========
   hold needed at the macro pin (50 + 8)                        58
   path from a register next to the pin, fast corner            57
   shortfall without skew                                       1
   5% early and late derate where the two clock paths part     about 20
   spread of arrivals within one leaf                           about 15
   margin                                                       about 9
   planned lead of the macro leaf                               45
   =========================================================== ===========

The write setup then has 888 - 45 - 55 - 27 = 761 ps from the input register
(50 ps setup with the 10% derate of a typical-only view, and 3% uncertainty),
and the read path gains the 45 ps. The macro's clock-to-output of 218 ps
leaves the read data register about 600 ps. These macro figures come from a
model with a typical view alone and are estimates.

5 Ingress buffer depth
======================

The depth ``INGRESS_CELLS`` of each lane's ingress buffer is planned at 2 and
accepted from 1 to 3. A slot is busy from the write of its cell until the
write side sees the read pointer that freed it. A lane completes a cell every
7 x 4.706 ns = 32.94 ns, which is 37.1 core cycles, so a depth of *N* works
while that loop is no longer than *N* cell periods.

5.1 Loop latency
----------------

The loop is worst for a lane that asks one cycle after the requester that
follows it in the round has been granted, so that every other requester with
a cell is served first. A round serves each of the nine requesters at most
once, one grant every 4 cycles, whatever the mix of data, probe and response
cells. The lane therefore waits the 3 cycles left of the grant it has just
missed and 7 x 4 = 28 cycles for the seven requesters between, 31 cycles in
all. Its own turn starts its grant and adds no wait.

Because the lane sends a waiting data cell before any probe cell at a grant,
a grant that reaches the lane's pin after cycle *c* carries that cell. A probe
can only take a grant that reaches the pin in cycle *c* or earlier, decided at
least 6 cycles before the cell's request in cycle *c+4*. The lane's next turn
then comes at most 36 cycles after that decision and 30 cycles after the
request, so probe cells do not lengthen the 31-cycle wait counted below.

.. table:: Slot loop, worst case

   ====================================================== ========= =========
   Step                                                   Cycles    ns
   ====================================================== ========= =========
   write pointer through two core stages (from E1)        2         1.78
   announcement to the requester count                    4         3.56
   rest of the grant that the lane has just missed        3         2.67
   seven other requesters                                 28        24.89
   decision to grant at the lane's pin                    2         1.78
   grant to the slot freed (g+6)                          6         5.33
   read pointer to the write side, two rx periods                   9.41
   total                                                  45        49.41
   ====================================================== ========= =========

The write side sees the read pointer at the third ``rx_clk`` edge after it
changes. A cell and the *N*-th cell after it are written exactly 7 *N*
``rx_clk`` periods apart on the same grid, so the slot is free in time when
the read pointer changes less than 7 *N* - 2 periods after the first write.
The crossing therefore costs two receive periods and not three. The part
period from the change to the first capturing edge needs no term of its own,
because both writes fall on edges of the same grid.

5.2 Depth bound
---------------

A depth of 1 needs the loop within one cell period, 32.94 ns, and the loop
takes 49.41 ns, so a lane that is served last loses cells at the rated load
with no backpressure at all. A depth of 2 allows 65.88 ns and depth 3 allows
98.82 ns. ``INGRESS_CELLS`` must therefore be at least 2. Served alone, a
lane's loop is 14 to 17 cycles plus the two receive periods, at most 24.5 ns
and under one cell period. This is why a depth of 1 passes a single-lane test
and still fails at the rated load.

Without the data-first rule a data cell held behind its own probe waits 36
cycles more, for the probe's grant and the eight other requesters. Its wait
grows to 67 cycles and the loop to 81 cycles plus two receive periods
(81.41 ns), and a depth of 2 drops client data when all servos send probes
together.

The first synthesis counts the lane's cells at depths 2 and 3 and keeps the
one nearest 24,000 cells. Depth 3 adds one entry of 468 bits and its tag. The
trial synthesis of the lane (run 1 of the run table) gave 19,194 cells at
depth 2 and 20,042 at depth 3, so ``INGRESS_CELLS`` is 3, which also raises
the ride-out time of section 5.3 from 16.5 ns to 49.4 ns.

5.3 Backpressure ride-out
-------------------------

A lane rides out a stop of the transmit credits as long as the slot of each
cell is free again when the *N*-th cell after it is written. The worst case
is the loop of section 5.1 with the stop placed after the grant that the lane
has just missed. That grant spends the last credit, and when the credits
return the seven other requesters are served before the lane. A stop of *B*
cycles (two consecutive cells on ``fab_tx_data`` 4 + *B* cycles apart) makes
the loop 45 + *B* cycles plus two receive periods. A depth of *N* therefore
rides out a stop of *B* cycles while (45 + *B*) x 0.8889 ns is less than
(7 *N* - 2) x 4.706 ns. The ride-out of each depth is listed below.

.. table:: Backpressure ride-out

   ========= ================== ============ ===================
   Depth     Allowed loop (ns)  Ride-out     Core cycles
   ========= ================== ============ ===================
   1         32.94              none         none
   2         65.88              16.5 ns      18
   3         98.82              49.4 ns      55
   ========= ================== ============ ===================

At a depth of 3 a stop of 55 cycles is safe at any phase of the write edge.
A stop of 56 cycles drops a cell only when the write edge follows a core edge
by less than 0.37 ns.

A longer stop drops cells at the ingress buffer, counts them in
``INGRESS_DROPS`` and shows the far end a sequence gap. The top testbench's
test=backpressure builds the worst case for lane 6 at a depth of 3. A stop of
55 cycles loses no cell there, and a stop of 56 cycles drops one.

6 Servo
=======

6.1 Arithmetic
--------------

The servo uses four time stamps: t1 local departure, t2 far arrival, t3 far
departure and t4 local arrival. Each difference of two stamps is a signed
40-bit value (range plus or minus 2^39) and is halved by an arithmetic shift,
so no result is off by half the counter range. The servo computes:

- mean path delay D = ((t4 - t1) - (t3 - t2)) / 2
- offset term theta = (t2 - t1) - D, the far time of day less the local one
- target offset = ``LATENCY`` - theta

A far-end tag *t* then corresponds to local time *t* - theta, and a release
at tag plus target comes ``LATENCY`` after the cell's ingress at the far end.
The applied offset ``ofs_value`` moves toward the target by at most
``SLEW_STEP`` per accepted response, the direction taken from the sign of the
signed difference. The release compare uses the same sign rule. Each step is
a 40-bit add or compare, one pipeline stage, never two chained in one cycle.

6.2 Worked case
---------------

The case below once gave an offset half the counter range off, when the sum
of two stamp differences was halved as an unsigned number. The figures are
sixteenths of a nanosecond.

.. table:: Servo case t1 = 1000, t2 = 900, t3 = 950, t4 = 1250

   ========================================= ======================= ======================
   Quantity                                  Signed 40-bit           Unsigned halving
   ========================================= ======================= ======================
   t4 - t1                                   250                     250
   t3 - t2                                   50                      50
   D                                         100                     100
   (t2 - t1) - (t4 - t3)                     -400                    2^40 - 400
   theta                                     -200                    2^39 - 200
   target with ``LATENCY`` = 16384           16584                   off by 2^39
   ========================================= ======================= ======================

Far times of day 2^38 or more apart fail the same way when the sum is halved
signed but formed in 40 bits. The design forms the difference of the two
differences in 41 bits and halves it there.

6.3 Tracking range
------------------

With the reset values (``PROBE_INTERVAL`` 4096, ``SLEW_STEP`` 16) the offset
moves at most 1 ns every 3.64 us, so the servo follows a drift between the two
units' time of day of up to 275 ppm, and the release of any cell moves by at
most 1 ns from one update to the next. The first response after the servo is
enabled sets the offset in full. The servo should therefore be enabled before
client traffic starts.

7 Time of day
=============

``top_tod`` counts the time of day in sixteenths of a nanosecond, adding 128
every nine core cycles as seven steps of 14 and two of 15, and loads
``tod_value`` four cycles after ``tod_load``. The counter runs two cycles
ahead and is delayed, so that the top's units get T(c) and T(c+1) and each
lane's boundary register holds T(c+1), all through the same number of stages.
Tags, stamps and compares thus all use one time reference.

The increment of 128 every nine cycles is exact at 1.125 GHz (888.9 ps). The
SDC's period of 888 ps is 0.1% shorter, and the testbench applies 888.9 ps.
The counter wraps every 2^40 / 16 ns = 68.7 s, and signed differences are
valid within 34.4 s either way.

A load is meant for start-up. A load in traffic moves all queued releases at
once and releases a burst (section 10 of the interface specification). After
a forward load of 1 us about 30 cells of each lane fall due together, more
than the transmit FIFO holds, and the burst ends in drops. A load also moves the
far end's view of the offset term, which the servo then follows by
``SLEW_STEP`` per update.

8 Fabric credits and link-up
============================

The fabric ports are 128 bits wide and use credits counted in cells. On the
receive side there are nine channels. Channel *L* (0 to 7) is lane *L*'s
playout queue with 128 credits, and channel 8 carries control cells with 4
credits. ``top_credit_return`` keeps a pending count for each channel and
returns at most one credit a cycle, round robin, while any waits. Probe cells
and cells of an unknown kind return their channel-8 credit at once, and
configuration cells when the decoder takes them from ``top_control_buffer``.

On the transmit side ``top_ingress_arbiter`` holds a signed count, loaded from
``TX_CREDITS`` (reset value 16) while the link is down. Each grant spends one
credit and each ``fab_tx_credit`` returns one. A write to ``TX_CREDITS``
changes the count by the difference between the new and the old value, which
can take it below zero.

At one cell every four cycles, 16 credits give 64 cycles from the spend of a
credit at a grant to the next spend of the same credit. The block takes 11 of
them, because a grant puts beat 0 on ``fab_tx_data`` 8 cycles later and a
credit on ``fab_tx_credit`` can be spent by a grant 3 cycles after it. The
fabric must therefore return each credit within 53 cycles (47.1 ns) of the
cell's beat 0 on ``fab_tx_data``. At 64 cycles the port sends one cell in
4.686 cycles, and eight lanes at full rate drop cells at ingress.

``fab_link_up`` is 0 while the core domain is in reset. While it is 0 the
fabric discards the block's old cells or holds them outside its credited
buffer and never returns their credits, and the block ignores
``fab_tx_credit``. Without that rule a core reset with 10 of the block's cells
in the fabric restarts the block from 16 credits against 6 free places, and
the old cells' credits then raise the count to 26.

The credit protocol in both directions and the playout pipeline are
model-checked (section 13.2).

9 Clocks and modes
==================

9.1 Clocks
----------

The clocks are listed below. All of them are asynchronous to each other in
functional mode.

.. table:: Clocks

   ================ ========================= ============ ============ ==================================
   Clock            Top port                  Lane port    SDC period   Source and entry
   ================ ========================= ============ ============ ==================================
   core             ``clk_core``              ``clk_core`` 888 ps       chip PLL, southwest corner
   receive, lane i  ``rx_clk0`` to ``7``      ``rx_clk``   4.705 ns     lane i's PCS, recovered, PCS edge
   transmit, lane i ``tx_clk0`` to ``7``      ``tx_clk``   4.705 ns     lane i's jitter cleaner, PCS edge
   scan             ``scan_clk``              none         10 ns        southwest corner
   ================ ========================= ============ ============ ==================================

The core clock is muxed to ``scan_clk`` once, by the root mux in
``top_clock_reset`` beside the southwest corner, and the lanes receive the
muxed core clock on ``clk_core``. Each lane's receive and transmit clocks are
muxed in the top by one ``ctu_clock_mux`` each, ``u_rx_clock_mux0`` to ``7``
and ``u_tx_clock_mux0`` to ``7``. Their scan input is the muxed core clock at
the lane's branch of the core tree, so in shift mode a lane's ``clk_core``,
``rx_clk`` and ``tx_clk`` pins all carry ``scan_clk`` from the same branch.
The lane has no ``scan_clk`` pin and no clock mux, and one timing model of it
serves both modes. Wide register banks with a common enable are clocked
through ``ctu_clock_gate``, whose test enable is ``scan_en``, and all gates
are open while shifting.

9.2 Modes
---------

The two modes are named ``func`` and ``shift`` in every SDC and
configuration, as listed below.

.. table:: Modes

   ========= ============= =========== =============================================
   Mode      ``scan_mode`` ``scan_en`` Clocks
   ========= ============= =========== =============================================
   func      0             0           core, eight receive and eight transmit
   shift     1             1           every clock muxed to ``scan_clk``
   ========= ============= =========== =============================================

No capture mode is defined. The 26 chains each stay on one clock tree (three
per lane for its core, receive and transmit trees, and two for the top's own
logic on the core tree), so no chain crosses from one tree to another and no
lockup latch is needed. A chain never ends on the first stage of a
synchronizer.

9.3 Crossings
-------------

Every crossing between the core and a lane's receive or transmit domain is
listed below. Each is bounded in the SDC by a maximum delay without clock
latency and without a hold check. The bound is one core period (888 ps),
except for the transmit FIFO's 2,144 entry registers and its eight cell flag
registers, which are bounded at one transmit period (4,705 ps, the 16GFC
rate). An entry or a cell's flags are read only after the write pointer that
covers the entry or the cell's block 0 has passed both stages of its
synchronizer, so each has at least two transmit periods from its write to
its first capture.

.. table:: Clock crossings

   ================ ================================= ============================ ============================== ========
   Direction        Signal                            Through                      Stability                      Bound
   ================ ================================= ============================ ============================== ========
   rx to core       ingress write pointer             ``ctu_sync``                 Johnson code, one bit a step   888 ps
   core to rx       ingress read pointer              ``ctu_sync``                 Johnson code                   888 ps
   rx to core       ingress entry and sequence        none                         stable two core edges before   888 ps
                                                                                   seen
   rx to core       ingress drop event                ``lane_event_sync``          toggle                         888 ps
   core to tx       FIFO write pointers (two banks)   ``ctu_sync``                 Gray code                      888 ps
   tx to core       FIFO read pointers                ``ctu_sync``                 Gray code                      888 ps
   core to tx       FIFO entries                      none                         stable before the pointer      4,705 ps
   core to tx       FIFO cell flags                   none                         stable before the pointer      4,705 ps
   tx to core       underrun event                    ``lane_event_sync``          toggle                         888 ps
   tx to core       transmit side in reset            ``ctu_sync``                 level                          888 ps
   core to tx       ``TX_START_LEVEL`` request        ``ctu_sync``                 toggle                         888 ps
   core to tx       ``TX_START_LEVEL`` hold register  none                         held while the request is      888 ps
                                                                                   open
   tx to core       ``TX_START_LEVEL`` acknowledge    ``ctu_sync``                 toggle                         888 ps
   core to rx, tx   core reset                        ``ctu_reset_sync``           asynchronous assertion         888 ps
   ================ ================================= ============================ ============================== ========

The toggle of an event is cleared only by the core reset, together with the
write side or read side it belongs to. A receive or transmit reset alone
therefore never makes or loses a counted event.

10 Resets
=========

10.1 Sequence
-------------

``core_rst_n`` is synchronized once, at the top beside the clock root, and
reaches every core register at both levels through four further stages, so
the whole core domain leaves reset in one cycle. Stages 1 and 2 are in
``top_clock_reset`` and stage 2 drives the lanes' ``core_rst_n`` pins. A lane
adds its pin register and a unit stage, whose copies in the lane's units
synthesis merges into one flop (``pin_reset_n_reg``). The top adds
stage 3 and a last stage that is copied once for each region and placed in
that region. The stages in front of each group of registers are listed below.

.. table:: Core reset depth

   ========================== ============ ================== ========================
   Registers                  Stages 1, 2  Stage 3            Stage 4
   ========================== ============ ================== ========================
   every core register of     top          lane pin register  lane unit stage
   lane *i*
   top, lane *i* boundary     top          top                boundary copy *i*
   top, macro column *j*      top          top                column copy *j*
   top, east logic            top          top                east copy
   ========================== ============ ================== ========================

The copies are separate flops in the netlist, kept apart in synthesis by a
keep attribute because they share one input. They and the registers that each
serves are listed below. Column *j* holds lanes *j* and *j* + 4.

.. table:: Region copies of stage 4

   ================================================== ===============================================
   Flop (``u_clock_reset.`` omitted)                  Registers served
   ================================================== ===============================================
   ``g_boundary[i].boundary_reset_n_reg``, 8          ``lane_time`` bank *i* in ``top_tod``, the
                                                      ``ing_avail`` and ``ing_grant`` boundary
                                                      registers, ``prb_valid`` *i*, ``cfg_valid`` *i*
                                                      and the ``cfg_rvalid`` boundary register
   ``g_column[j].column_reset_n_reg``, 4              column *j*'s write enables, and for lanes *j*
                                                      and *j* + 4 the macro enables, read flags,
                                                      egress valid and first, egress gate and queue
   ``east_reset_n_reg``, 1                            every other core register of the top, and
                                                      ``fab_link_up``
   ================================================== ===============================================

The edges after each change of ``core_rst_n`` are listed below, counting the
first ``clk_core`` edge after the change as edge 1.

.. table:: Core reset edges

   ====== ===================================== ==========================================
   Edge   After ``core_rst_n`` falls            After ``core_rst_n`` rises
   ====== ===================================== ==========================================
   0      synchronizer output low at once
   1, 2   top stages 1 and 2                    synchronizer stages 1 and 2
   3      top stage 3, lane pin register,       top stage 1
          receive and transmit reset
          synchronizers asserted
   4      region copies, lane unit stage        top stage 2, the lanes' ``core_rst_n``
   5      every core register cleared,          top stage 3, lane pin register
          ``fab_link_up`` 0
   6                                            region copies, lane unit stage
   7                                            every core register out of reset,
                                                ``fab_link_up`` register set
   8                                            ``fab_link_up`` first sampled at 1, T = 0
   ====== ===================================== ==========================================

``fab_link_up`` is driven by a register placed beside its pin on the east
edge and reset by the east copy. It is set at edge 7, the first edge at which
every region copy and every lane's unit stage have released.

Datapath registers whose contents are qualified by a valid bit take no reset.
These are ``ing_data`` and the lane's beat register behind it, ``egr_data``
and the configuration response beat. Their clocks run during a core reset and
their inputs are 0 once the valid bits behind them are cleared, so each is 0
from edge 7 after ``core_rst_n`` falls. Control registers (valid bits,
counters, pointers and state) keep their reset.

``rx_rst_n``\ *i* and ``tx_rst_n``\ *i* each pass a ``ctu_reset_sync`` on the
lane's own clock and one register stage. The receive side takes the block
sampled at the fourth edge after ``rx_rst_n``\ *i* rises. The ingress write
side and sequence counter, and the transmit read side, also get the core reset
through a ``ctu_reset_sync`` of their own clock, fed from the lane's pin
register.

10.2 Each reset alone
---------------------

What each reset alone does to each domain is listed below.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 14 26 22 22 16

   * - Reset
     - Core domain
     - Receive domain
     - Transmit domain
     - Fabric
   * - ``core_rst_n``
     - registers of both levels at their reset values, queues emptied,
       *T* held at 0, servo unlocked
     - write side, sequence and event toggle cleared. The packer runs, and
       cells completed meanwhile are discarded uncounted.
     - output stopped, FIFO emptied, event toggle cleared
     - link down, old cells discarded or set aside, credits restored at
       link-up
   * - ``rx_rst_n``\ *i*
     - unchanged, cells already written are sent
     - lane *i*'s packer cleared, the partial cell lost without a sequence
       number
     - unchanged
     - unchanged
   * - ``tx_rst_n``\ *i*
     - lane *i*'s released cells dropped, uncounted once the core side sees
       the reset (interface specification 5.2), credits returned,
       expectation re-armed
     - unchanged
     - output stopped, FIFO emptied
     - unchanged

Resets that overlap need no order. Each side leaves reset through its own
synchronizer, and a side that leaves reset first sees the pointers of the
other at their reset values.

10.3 Minimum lengths
--------------------

Each minimum length covers every clock, pipeline and handshake that the reset
clears. The times below are the worst case from the falling edge, with every
clock running at its rated frequency.

.. table:: Core reset, own need

   ============================================================ ==========
   Step                                                         By (ns)
   ============================================================ ==========
   receive and transmit synchronizers asserted (edge 3)         2.7
   every core register cleared (edge 5)                         4.4
   ingress write side cleared (next ``rx_clk`` edge)            7.4
   ingress write pointer seen as 0 in the core domain           9.2
   transmit read side cleared (register stage, then next edge)  12.1
   event toggles flushed                                        14.8
   ingress read pointer seen as 0 in the receive domain         18.6
   FIFO read pointer reloaded from the cleared write pointer    18.6
   FIFO read pointer seen in the core domain                    21.2
   ============================================================ ==========

The block itself needs about 22 ns. ``fab_link_up`` is 0 from edge 5 after
the fall until edge 8 after the rise, so it stays low at least as long as the
reset. The fabric must finish its link-down handling (old cells discarded or
set aside, initial credits restored) while ``fab_link_up`` is low, and it is
given 80 ns for that. The minimum core reset is therefore 80 ns, which also
covers the block's own 22 ns.

Every clock must run during a core reset. A lane whose ``rx_clk`` or
``tx_clk`` stops during it keeps its old write or read pointer until the
clock returns, and the core side, already out of reset, can then send stale
cells or lose cells until the next core reset with the clocks running.

A receive reset clears only the packer. Its register stage goes low at the
first ``rx_clk`` edge and the packer is cleared at the second, and no
handshake crosses to another domain. Two edges are needed, and the stated
minimum of 8 cycles (37.6 ns) is four times that.

A transmit reset must hold until the transmit side has passed over every
block that the core side wrote before it saw the reset. The steps are listed
below, by ``tx_clk`` edge after ``tx_rst_n`` falls.

.. table:: Transmit reset

   ========= ===================================================================
   Edge      Step
   ========= ===================================================================
   1         register stage low, the output stops at the next edge
   before 3  core side sees the reset through two stages (6.5 ns) and finishes
             a cell already being written (10.0 ns)
   3, 4      final write pointer through the two synchronizer stages
   5         read pointer loaded from it, the FIFO empty
   ========= ===================================================================

Five edges (23.5 ns) are needed, and the minimum of 8 cycles (37.6 ns) covers
them with three to spare. After the release the core side sees the
transmit side running within 17 ns, and the interface keeps every cell whose
beat 0 arrives 20 ns or more after ``tx_rst_n`` rises.

11 Floorplan and clocking
=========================

11.1 Lane outline
-----------------

A lane of 24,000 cells has about 2,900 um² of cells at synthesis.
Scan adds 11 to 13%, and taps and timing repair a little more, which brings
the placed lane to about 3,250 um². At 58% on the placed lane (cells and taps
over the core) the core is 5,600 um², a 2:1 outline of about 106 by
53 um. Sizing the core at 58% of the synthesized area instead would give
5,000 um² and a placed lane at about 65%. Both figures are
recomputed from the first synthesis with the same rules.

The lane's PCS ports, ``rx_clk``, ``tx_clk``, ``rx_rst_n`` and ``tx_rst_n``
are on its north edge, its outer edge in R0. Every core-side port
(``clk_core``, ``core_rst_n``, ``scan_*``, ``ing_*``, ``egr_*``,
``prb_*``, ``cfg_*``, ``tod_time``, ``ofs_value``) is on its south edge,
grouped by interface. Pins on the north and south edges run vertically, so
they are on M5 (M4 and M6 run horizontally in this kit).

11.2 Top outline
----------------

The top's height is two lanes, the 84 um macro row and two channels of at
most 12 um between them, about 2 x 53 + 84 + 2 x 12 = 214 um. Its width is
twice that, about 428 um, and four lanes of 106 um fit in each row. With a
lane height *h* and a channel *c*, four abutting lanes need 8 *h* of a width
of 2 (2 *h* + 84 + 2 *c*), which holds while *h* is at most 42 + *c*. With
channels of at most 12 um a lane cannot grow past about 108 by 54 um (about
25,000 cells) without a new floorplan, and a 53 um lane needs channels of 11
to 12 um.

11.3 Placement
--------------

Lanes 0 to 3 sit west to east along the north edge in orientation R0, and
lanes 4 to 7 along the south edge mirrored (MX), so each lane's PCS edge faces
the die edge and its core edge faces the middle band. Lanes *j* and *j* + 4
form column *j*.

The middle band holds the 16 upright macros in four groups of four, group *j*
under column *j*. Each lane's two macros face each other across a pin channel
of about 10 um (left macro MY, right macro R0), because the macro's pins are
all on its left edge on M4. The channel holds that lane's macro input
registers, read data registers, hold buffers, release compare and egress
stage. A pair is 16.72 + 10 + 16.72 = 43.4 um wide and a group about 87 um.
The groups are packed west at a pitch of about 95 um, which leaves about
56 um at the east end of the band for the fabric ports, the arbiter, the
configuration decoder, the control buffer and the time-of-day counter. The
12 um strips between the macros and the lanes hold the top's side of the lane
boundary and the pipeline of the ingress buses.

11.4 Routing and buses
----------------------

The fabric and time-of-day pins are on the east edge across the band, on M4
and M6. Horizontal buses cross over the macros on M6, whose 64 nm pitch gives
about 1,300 tracks over the 84 um row, and vertical ones on M5 and M7. The
widest demand is near the east end, where the eight lanes' ``ing_data`` (1,024
bits) and ``cfg_rdata`` (256 bits) run east and the write, probe,
configuration and time buses (about 390 bits) run west. The macro row alone
cannot carry that, so the top also routes over the lanes on the M4 and M6
tracks that the lane's abstract leaves free.

Two choices keep the east-west demand near the data flow. Each lane's write,
read and hold data registers, and its column's write-bus registers in the
north lane's channel, are placed in the pin channel level with the macro pin
that they serve before global placement. The arbiter merges the beats of
lanes *j* and *j* + 4 first and then ORs the four column results from west
to east, so that about 128 bits of ingress data, rather than one bus per
lane, run east over each column. The merge order does not change the
function.

11.5 Core clock tree
--------------------

The core clock root (the scan mux of ``top_clock_reset``) sits at the west
end of the south strip, beside the southwest corner where ``clk_core`` and
``scan_clk`` enter. A placed trunk of buffers on a spacing rule runs
east along the south strip, with one buffer per macro group whose branches
rise over the macros on M7 to the north strip, and one branch for the east
logic. Each lane has a branch of its own from its column's trunk buffer,
which feeds the lane's ``clk_core`` pin. The scan inputs of the lane's
receive and transmit clock muxes, which stand at the lane's ``rx_clk`` and
``tx_clk`` pins on its outer edge, are fed across the lane on M7 from the
lane branch in column 0 and, in columns 1 to 3, from a scan buffer on the
trunk one or two trunk buffers ahead of the lane branch (run 83). The
earlier of the two paths is padded to the later, so that in shift mode a
lane's three clock pins receive ``scan_clk`` within a few picoseconds of
each other. The other
branches feed the pin channels and the strips. The branches are balanced so
that every core register at both levels, flat, sees at most 600 ps of
insertion delay at the slow corner and at most 100 ps of skew. The northeast
lane is the farthest load, about 640 um of trunk and branch from the root,
and the nearer loads are delayed to match it.

The trunk and the lane branches are drawn at the minimum width and twice
the minimum spacing, and every clock net above the leaves is routed on M5
to M7. The kit's width tables admit 1, 5, 9 and more times the minimum
width, but the sign-off extraction gives a wider wire the resistance of the
default width, so a wide trunk only takes tracks on the clock layers (runs
75 and 80). The registers behind each clock gate
are clustered into leaves of at most 12 within 15 um before the tree is
built, which keeps the clock-pin slew within 60 ps at TT.

The macros' clock pins are taken off the macro tree and hung on the register
tree, on their own leaf 45 ps ahead of their input registers (section 4.4).
``scan_clk`` runs from the same corner to the root mux only.

11.6 Power grid
---------------

The lane's grid uses M1 and M2 rails and M5 and M6 straps, with its pins on
M6. The top's grid is listed below by region. Straps come in VDD and VSS
pairs, and the gap is the space between the two straps of a pair. Every M7
strap of the top is a supply pin over its whole length, and the lanes take
the M7 straps on their M6 pins.

.. table:: Top power grid

   ============================= ====== ========== ========== ============ ==================================
   Region                        Layer  Width (um) Pitch (um) Gap (um)     Use
   ============================= ====== ========== ========== ============ ==================================
   every row                     M1, M2 0.018      0.54       -            rails
   strips, edge rows, east logic M5     0.120      5.4        0.072        straps on the rails
   strips, edge rows, east logic M6     0.288      5.4        0.096        straps
   outside the macro band        M7     0.544      10.8       0.128        straps and pins
   macro band                    M5     0.408      5.4        0.264        straps on the rails and M4 rails
   macro band                    M6     0.160      21.27      0.096        stack rows
   macro band                    M7     0.544      5.4        0.128        straps and pins over the M5 straps
   ============================= ====== ========== ========== ============ ==================================

The macro band is the macro row with one halo of 1.08 um above and below it,
from the west core edge to the east end of the macro row (0.432 to
396.988 um by 71.640 to 157.800 um). M6 is the only horizontal layer over
the macros, and its 1,312 tracks there carry about 1,300 bus bits, so the
band has no M6 straps. Each band M5 strap lies centered under an M7 strap
of the same net instead, and the two are joined by V5 and V6 stacks on M6.
The stacks stand on five rows 21.27 um apart. The rows in the two halos are
whole and tie the band's straps together, and the three rows over the
macros are cut to pads of 0.544 by 0.160 um at the stacks. Every other
band pair continues a top M7 pair through the strips, and the others end
at the band's edges. Each macro lies under three band pairs, which cross
all of its M4 rails.

The three pad rows block 27 of the 1,312 M6 tracks over the macro row,
against 199 for the top's M6 straps cut back at the macros' edges (run
43). The band's straps cover 15% of M5 and 20% of M7 there, against 4% and
10% before.

12 Budgets
==========

12.1 Summary
------------

The budgets are listed below and derived in the sections that follow. The
project's scripts measure those that the sign-off command does not.

.. table:: Budgets

   ==================== ================================================================
   Item                 Budget
   ==================== ================================================================
   setup and hold       SS 0.63 V 100 C with 5% OCV, hold also at TT and FF,
                        uncertainty 3% setup and 8 ps hold
   top ports            PCS 1.9 ns, fabric 450 ps, time of day 400 ps, from the mean
                        clock arrival
   lane core ports      half the period outside the lane, half inside
   core clock           insertion at most 600 ps, skew at most 100 ps, flat over both levels
   hold buffers         at most 8% of cell area per lane, 10% at the top, by cause
   SLVT cells           at most 25% of cells at each level
   lane utilization     58% on the placed lane, 2:1 outline
   top channels         at most 12 um between partitions and macros
   IR drop              0.5% lane, 2.5% top, 3% together, 4 mW per macro
   outline area         at most 6,600 um² lane, 106,000 um² top
   metal                M1-M6 lane, M1-M7 top
   ==================== ================================================================

12.2 Port budgets
-----------------

Each port budget is the delay outside the block, counted from the mean clock
arrival at the registers. What remains inside after the setup uncertainty is
listed below. Each port is registered next to its pin, and the inside paths
are short and the budgets hold with room to spare.

.. table:: Port budgets

   ===================== ========== ========== ========== =================
   Interface             Period     Outside    Inside     Less uncertainty
   ===================== ========== ========== ========== =================
   client PCS            4.705 ns   1.9 ns     2.805 ns   2.664 ns
   fabric                888 ps     450 ps     438 ps     411 ps
   time of day (input)   888 ps     400 ps     488 ps     461 ps
   lane core ports       888 ps     444 ps     444 ps     417 ps
   ===================== ========== ========== ========== =================

The lane's core-clock ports are registered on both sides of the boundary, so
each side gets half the period. The PCS ports of the top connect straight to
the lane's pins on the die edge, and the lane's own PCS budget is the top's.
The top has no register on ``rx_clk`` or ``tx_clk``, so its PCS budget is
counted from the clock at its port, and the lane counts the same budget from
the clock at its own ``rx_clk`` and ``tx_clk`` pins. The lane therefore
delays its PCS inputs behind its own receive tree.

The scan chain ports are timed in both modes. In func each chain's
``scan_in`` and ``scan_out`` are timed against the clock of the tree that
the chain runs on, because the chains still pass data from pin to pin while
``scan_en`` is low. In shift every port counts from the mean arrival of
``scan_clk``. The outside of a lane's chain port also holds the top's route
from its west edge to the lane, so the lane gives it more than the top
gives its own tester side. The same route gives a lane's chain inputs
their hold margin, so the lane counts on a chain input arriving no earlier
than 100 ps after the clock in both modes, which the top checks through
the lane's model. The budgets are listed below.

.. table:: Scan chain port budgets (outside the block)

   ========= ========================== ============ ====================================
   Mode      Ports                      Top          Lane
   ========= ========================== ============ ====================================
   func      ``scan_in``, ``scan_out``  300 ps       700 ps (``scan_in`` at least 100 ps)
   shift     ``scan_in``, ``scan_out``  3 ns         6 ns (``scan_in`` at least 100 ps)
   shift     other data ports           3 ns         3 ns
   ========= ========================== ============ ====================================

The shift budgets are 30% of the 10 ns scan period for the tester, and for
the lane's chain ports as much again for the route across the top.

12.3 Core clock
---------------

The insertion limit of 600 ps matches the neighboring blocks, so the fabric
ports between them see no extra skew. It is divided as listed below, at
the slow corner.

.. table:: Core clock budget

   ===================================================== =============== ===========
   Segment                                               Insertion (ps)  Skew (ps)
   ===================================================== =============== ===========
   root mux and trunk to the last branch                 200
   branch to a lane's ``clk_core`` pin or a top leaf     100             30
   lane pin to lane leaf, one hardened tree              200             40
   top leaves against the lanes' mean leaf arrival                       30
   margin                                                100
   total                                                 600             100
   ===================================================== =============== ===========

All lane copies have the same internal tree, and the top balances only the
eight lane pin arrivals and its own leaves against them.

12.4 Hold buffers
-----------------

Hold buffers may take at most 8% of the standard-cell area of each lane and
10% at the top. Each buffer is charged to the first cause in this order that
its path matches: a macro input pin, a port register on either side of the
lane boundary, a scan input in shift mode, and others. The tally is made at
each level after routing. The top has about 2,170 um² of cells after scan,
taps and repair (16,000 cells at 0.121 um² each and 12% growth), so its share
is 217 um². Its budget is listed below in BUFx2 (0.0729 um²) equivalents.

.. table:: Hold budget, top

   ================= ======= ================ ======== =============================================
   Cause             Share   um²              BUFx2    Basis
   ================= ======= ================ ======== =============================================
   macro inputs      3%      65               890      2,208 pins, 44 ps margin after the early leaf
   lane boundary     3%      65               890      top side of 8 x 584 boundary bits
   scan shift        2%      43               600      two chains on the core tree
   others            2%      43               600      fabric and time-of-day ports, the rest
   total             10%     217              2,980
   ================= ======= ================ ======== =============================================

Without the early macro leaf the macro inputs alone would need about 5,500
BUFx2 (400 um²), against a top share of about 190 to 340
um² depending on the area the top reaches. That is why the macros
are clocked early (section 4.4). The lane has about 3,250 um² of cells, so
its share is 260 um², listed below in the same units.

.. table:: Hold budget, lane

   ================= ======= ================ ======== =============================================
   Cause             Share   um²              BUFx2    Basis
   ================= ======= ================ ======== =============================================
   scan shift        4%      130              1,780    three chains, one on each tree
   lane boundary     2%      65               890      584 core-side port bits
   others            2%      65               890      synchronizers, FIFO and the rest
   total             8%      260              3,560
   ================= ======= ================ ======== =============================================

Flat timing of both levels reads hold inside a lane a few picoseconds worse
than the lane alone, and the lane closes hold with that margin.

12.5 SLVT cells
---------------

SLVT cells may be at most 25% of the cells at each level, from the chip's
leakage budget. The first threshold named to synthesis (LVT) gives the flops
and the clock buffers, RVT and LVT the logic, and SLVT is left to timing
repair. The pipeline of about 12 to 15 gate levels per stage at the slow
corner, with no 40-bit add or compare chained to another, is chosen so that
most paths close without SLVT. The share is measured after routing.

12.6 Utilization and channels
-----------------------------

The lane is held to 58% on the placed lane, sized from the area after scan,
taps and repair as in section 11.1. The top's channels between partitions and
macros are at most 12 um, and section 11.2 shows that the outline holds
while the lane stays within 108 by 54 um.

12.7 IR drop
------------

The static drop is limited to 3% of the supply on each rail, for a lane and
the top together. The drops of the two levels add, so the limit is split as
0.5% within a lane and 2.5% in the top. The sign-off command takes the drop
at the typical corner's 0.7 V, where the top's share is 17.5 mV, and feeds
the top over its M7 pins. Each macro is taken at its Liberty power plus
4 mW, which came to 7.16 mW (10.2 mA) in run 41, and each lane at its own
run's power (5.05 mW).

The sixteen macros draw 115 mW of the top's 176 mW in the band, so the band
is sized for them. Each VDD strap over a macro carries a third of its
current, about 3.4 mA spread over 84 um (40.6 uA/um). A 0.408 um strap on
M5 has 1.13 ohm/um, and the stack rows 21.27 um apart feed it from both
sides, so the drop along the strap stays below 40.6 uA/um x 1.13 ohm/um x
(21.27 um)² / 8 = 2.6 mV. A stack passes at most 0.86 mA through 14 V5 and
14 V6 cuts (1.4 ohm), which adds 1.2 mV. The width of 0.408 um is the
widest M5 in the kit's width table below the rule deck's maximum of
0.480 um.

Run 43 measured 1.07% on VDD and 1.13% on VSS with this grid on run 42's
placement, at most 3.27 mV at a macro, which with the lane's 0.26% (run
39) comes to 1.39% of the 3%. The worst cells are clock buffers at
the east end of lane 1's pin channel, whose rails reach the nearest strap
4 um away. With the top's M6 straps cut back at the macros, when the macros
took their supply from 0.12 um M5 straps fed only in the strips, the same
placement dropped 4.69% and 4.27%.

12.8 Metal
----------

The lane routes signals and supply on M1 to M6, which leaves M7 over the
lanes to the top's straps and clock branches. The top routes on M1 to M7,
which leaves M8 and M9 to the chip.

13 Verification
===============

13.1 Benches, model and scripts
-------------------------------

The reference model (``model/ctu_model.py``) and this specification come
before the RTL. The top-level testbench is written from the specification by
a different author than the RTL, checks every cell against the model, and has
a sustained workload run. That run carries eight 16GFC lanes at 212.5 MHz
without loss and saturates each direction in windows of at least 16 cells:
the fabric receive port with back-to-back cells within the credits, the
fabric transmit port by withholding credits until every ingress buffer is
full and then returning them, and the playout side with cells due at once in
every lane. It prints ``FIGURE cycles_per_cell``, the worst direction in core
cycles per cell, which must be at most 4. The clients alone offer only 4.63
cycles per cell, so the saturated windows are what show the rate. The lane
has a testbench of its own for fast gate simulation and mutants.

The project's own scripts cover the scan shift simulation through every
chain, a four-state reset check in Icarus in which no control output is
unknown after reset, flat timing of both levels together, the floorplan check
and the targets of section 12 that the sign-off command does not measure.

13.2 Protocol models
--------------------

Two small Murphi models, run by ``make model`` outside CI, check ownership,
data, order and deadlock at the smallest size at which requests collide.

- ``model/credit.m`` covers the fabric credits in both directions with two
  data channels and the control channel, link-up and core resets of the
  block. Two data channels already give every pair of channels that can meet
  at the one credit return a cycle. It leaves out cells cut short by a reset.
  Variants without the link-down rule of section 8 are built to show the
  failing case of that section.
- ``model/playout.m`` covers the playout buffer and scheduler cycle by cycle
  with two lanes of two slots. The time of day is not counted, since a head
  that is due at any cycle after its release time is registered covers every
  tag, offset and load. It leaves out receive gaps and the transmit FIFO. Its
  variants without the two rules of section 4.3 are built to show their
  counterexamples.

13.3 Testbench runs
-------------------

Runs are named by their plusargs, and a run of several tests (test=a,b) starts
each test after a core reset. The top-level testbench and the lane testbench,
marked "lane" in the test plan, have twelve runs each, and the lane's
test=start_crossing also runs from ``tb/run_bench.sh`` because it needs a
probe of an internal net. Each test checks the time of day, the tags and the
stamps that it sees, and ends in the credit and register checks of the idle
block. The tests are listed below.

.. table:: Testbench tests

   ========================= ========== ===============================================================
   Run                       Bench      Traffic
   ========================= ========== ===============================================================
   test=workload             top        eight 16GFC lanes in loopback, each direction saturated
   test=aligned              top        all lanes aligned at full rate, probes together, configuration reads
   test=backpressure         top        transmit credits withheld past the ride-out time, buffers filled at every pointer position
   test=servo                top        far time of day ahead, behind, across the wrap, 2^38 apart
   test=lost_cell            top        cells lost by the far end, ten credit stops in loopback, every lane's latency against its spread on time
   test=playout              top        macro collisions, releases of all lanes at once, full queues, release latency on even and odd cycles
   test=credits              top        single-cell traffic, credit collisions, ``TX_CREDITS`` writes
   test=errors               top        receive gaps, stray beats, bad kinds and targets, overflows
   test=tod_load             top        loads forward and back in traffic, *T* against simulated time
   test=lane_reset           top        receive and transmit resets of one lane, stopped ``rx_clk``
   test=core_reset           top        core resets in traffic with cells held in the fabric
   test=reset_all            top        all resets together, random starts, swept reset edges
   test=credit_zero          top        ``TX_CREDITS`` written to 0, a read, and 16 written back with nothing in flight
   test=credit_reads         top        six reads between writes of 0 and 16 to ``TX_CREDITS``, four answered and two dropped
   test=rx_reset_latency     top        eight receive resets of each lane in loopback, every later block within one block of the start
   test=start_levels         top        restarts at high and low start levels, cells lost before and after each start
   test=due_pairs            top        two due cells back to back into an empty queue, a start at level 8
   test=basic                lane       cells through both paths
   test=registers            lane       reset values, W1C, saturating counters, LO and HI snapshots
   test=servo                lane       the model's servo cases, lock, slew, probe ids
   test=ingress              lane       grants, data before probes, drops at a full buffer
   test=egress               lane       gap fillers, underruns, overflows, start level
   test=resets               lane       each reset and the first access after it
   test=fifo                 lane       transmit FIFO space at the seven-place boundary, every start level, holds after long steps
   test=status               lane       STATUS kept against register accesses in every cycle around a drop
   test=start_loss           lane       cells lost before the start at levels 16, 22 and 28
   test=arrival_pause        lane       far-end receive pauses of whole blocks without a sequence gap
   test=far_restart          lane       far-end restarts with sequence numbers from 0 on the same grid
   test=loss_walk            lane       sixty far-end losses, every block against the spread of cells on time
   test=pause_bound          lane       far-end receive pauses, every block within one block of the run's start, no carry-over
   test=pause_walk           lane       far-end receive pauses, every block against the spread of cells on time
   test=short_pauses         lane       twenty far-end pauses of one or two blocks, every block against the spread of cells on time
   test=drop_loss            lane       a drop at the full FIFO with far-end losses before and after it, latency against the same stall without the loss
   test=stall_overflow       lane       PCS stalls of 8 to 14 cycles, at most one cell dropped and no filler for it
   test=start_crossing       lane       ``TX_START_LEVEL`` crossing bit by bit around a ``tx_clk`` edge
   ========================= ========== ===============================================================

13.4 Test plan
--------------

Each review finding, reset case and model counterexample is covered as listed
below.

.. list-table:: Test plan
   :header-rows: 1
   :widths: 20 52 28

   * - Case
     - What is checked
     - Covered by
   * - R1 top outline and channels
     - 2:1 outline, channels of at most 12 um, lane utilization, pin sides
       and macro orientation on the placed top
     - floorplan check (``make check-floorplan``)
   * - R2 ingress depth
     - all lanes aligned at full rate with lane 7 served last and no loss,
       then a credit stop longer than the ride-out of section 5.3, with the
       drop count and the sequence gap
     - test=aligned, test=backpressure
   * - R3 servo arithmetic
     - far time of day ahead, behind, across the 2^40 wrap and 2^38 or more
       apart, against the model's cases
     - test=servo, lane test=servo
   * - R4 tag pairing
     - a drop under backpressure, a receive reset and a stopped ``rx_clk`` in
       mid-cell, with every tag in its window and the sequence gap
     - test=backpressure, test=lane_reset
   * - R5 stale grants
     - single-cell traffic on one lane, configuration reads among lane
       traffic, the transmit credit count back to its initial value
     - test=credits
   * - R6 configuration starving lanes
     - sustained configuration reads with eight lanes at full rate, no loss
     - test=aligned
   * - R7 hold buffers at the macros
     - hold-buffer tally by cause at each level after routing, against 8% and
       10%
     - hold tally in ``make signoff``
   * - R8 lane test and reset ports
     - accesses in the first cycle after each reset ends, a fabric cell in the
       first cycle of ``fab_link_up``
     - test=core_reset, test=lane_reset
   * - R9 time-of-day load in traffic
     - a forward and a backward load in mid-traffic, the burst, drops and
       flags of the interface specification
     - test=tod_load
   * - R10 receive gaps
     - a gap inside a received cell and a stray beat, the flag, the credit and
       other lanes' cells intact
     - test=errors
   * - R11 throughput
     - ``FIGURE cycles_per_cell`` at most 4 over saturated windows
     - test=workload
   * - R12 core period
     - *T* against simulated time at 888.9 ps
     - test=tod_load
   * - R13 lane outline
     - 58% on the placed lane
     - floorplan check on the placed lane
   * - S1 lost cell shortens latency
     - the far end drops one cell with a start level of 10, and later blocks
       leave at the same latency as before, within one ``tx_clk`` cycle, with
       7 fillers in place of the lost cell
     - test=lost_cell, lane test=egress
   * - S2 probes and depth 2
     - all servos send probes together with eight lanes at full rate, no
       ingress drop, and data before probes at a grant
     - test=aligned, lane test=ingress
   * - S3 transmit credits across a core reset
     - a core reset with cells held in the fabric, the fabric rule of the
       interface specification, the count back at ``TX_CREDITS``
     - test=core_reset, ``model/credit.m``
   * - each reset alone
     - core reset alone, one lane's receive reset alone and one lane's
       transmit reset alone, with the effects of section 10.2
     - test=core_reset, test=lane_reset
   * - resets together
     - all resets at once, released in different orders
     - test=reset_all
   * - reset in mid-traffic
     - each reset while all lanes carry traffic
     - test=core_reset, test=lane_reset
   * - reset at its minimum length
     - 80 ns of core reset, 8 cycles of receive and transmit reset
     - test=core_reset, test=lane_reset, test=reset_all
   * - reset from a random start
     - seeded random traffic and reset instant before each reset
     - test=reset_all
   * - reset in every cycle of a crossing
     - the reset edge swept across the cycles of an ingress pointer crossing
       and of a transmit FIFO crossing
     - test=reset_all
   * - access in the first cycle after a reset
     - a configuration cell at the first edge of ``fab_link_up``, a block at
       the fourth ``rx_clk`` edge, a released cell 20 ns after ``tx_rst_n``
       rises, a time-of-day load at the seventh edge
     - test=core_reset, test=lane_reset, lane test=resets
   * - model counterexamples
     - ``model/credit.m`` without the link-down rule (the case of S3) and with
       credits returned while the link is down, and ``model/playout.m`` without
       the release spacing (a release without a parity wait followed three
       cycles later by one that waits) and without the fetch rule (word 0 of a new cell written
       in the cycle of a release that empties the queue)
     - ``make model``, test=core_reset, test=playout
   * - requests that meet
     - every case in section 10 of the interface specification: a write and
       a read of one lane, releases of all lanes in one cycle, cells with
       beat 0 in odd and even cycles, a full queue, credit returns
     - test=playout, test=credits, lane test=registers
