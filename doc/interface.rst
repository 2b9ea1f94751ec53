..
   ============================================================================
   interface.rst
   Ports, cell format, registers and resets
   ============================================================================

=====================================
Slope-CTU interface specification
=====================================

Slope-CTU carries eight constant-bit-rate client lanes between their 64b/66b
PCS and a cell fabric with a fixed end-to-end latency. What is seen at the
ports of ``ctu_top`` and ``ctu_lane`` and in the registers is given here,
fully enough to verify the design from it. Cycles are core clock cycles unless
a clock is named. "A signal in cycle *n*" is the value that the rising edge at
the end of cycle *n* samples.

1 Conventions
=============

1.1 Blocks
----------

A 66-bit block has its sync header in bits 65:64 and its payload in bits
63:0, with payload byte 0 (the first transmitted) in bits 7:0. The filler
block is the idle control block below. It is sent for every block of a lost
cell and in every transmit slot that finds no data.

.. table:: Filler block

   ======== =========================
   Bits     Value
   ======== =========================
   65:64    ``2'b10`` (control)
   63:8     all zero (idle)
   7:0      ``8'h1E`` (block type)
   ======== =========================

1.2 Time of day
---------------

The time of day *T* counts sixteenths of a nanosecond in 40 bits, modulo
2^40. It advances by 128 every nine core cycles as seven steps of 14 and two
of 15. With *p* the phase of cycle *c* (0 to 8), T(c+1) = T(c) + 15 when *p*
is 4 or 8 and T(c) + 14 otherwise, and the phase of cycle c+1 is p+1 modulo 9.

A load (``tod_load`` at 1 with ``tod_value`` *V* in cycle *c*) gives
T(c+4) = *V* with phase 0 in cycle c+4. Loads in consecutive cycles each take
effect four cycles later, and the last one holds. A load is ignored while the
core domain is in reset, that is, when ``tod_load`` is sampled before the
seventh rising edge of ``clk_core`` after ``core_rst_n`` rises. After a core
reset *T* is 0 with phase 0 in the cycle at whose end ``fab_link_up`` is first
sampled at 1.

Every tag, stamp and compare in the design uses the same *T*. A difference of
two times is a signed 40-bit value, and time *a* is at or after time *b* when
the signed difference a - b is not negative.

2 Top-level ports
=================

The ports of ``ctu_top`` are listed below. Lane *i*'s ports end in the lane
number (``rx_clk3``, ``pcs_rx_block3``).

.. table:: ctu_top ports

   ========================== ===== ======= ========== =============================================
   Port                       Dir   Width   Clock      Function
   ========================== ===== ======= ========== =============================================
   ``clk_core``               in    1                  core clock, 1.125 GHz
   ``scan_clk``               in    1                  scan shift clock, 100 MHz
   ``core_rst_n``             in    1       async      core domain reset, low active
   ``scan_mode``              in    1       static     every clock muxed to ``scan_clk``
   ``scan_en``                in    1       scan_clk   shift enable
   ``scan_in``                in    26      scan_clk   chain inputs
   ``scan_out``               out   26      scan_clk   chain outputs
   ``rx_clk``\ *i*            in    1                  lane *i* recovered clock, at the client's block rate, 153.6 MHz for CPRI option 8 or 212.5 MHz for 16GFC
   ``rx_rst_n``\ *i*          in    1       async      lane *i* receive reset
   ``pcs_rx_valid``\ *i*      in    1       rx_clk     block present
   ``pcs_rx_block``\ *i*      in    66      rx_clk     received block
   ``tx_clk``\ *i*            in    1                  lane *i* transmit clock, at the client's block rate
   ``tx_rst_n``\ *i*          in    1       async      lane *i* transmit reset
   ``pcs_tx_ready``\ *i*      in    1       tx_clk     PCS takes a block
   ``pcs_tx_valid``\ *i*      out   1       tx_clk     block present
   ``pcs_tx_block``\ *i*      out   66      tx_clk     transmitted block
   ``fab_tx_valid``           out   1       clk_core   beat present
   ``fab_tx_first``           out   1       clk_core   beat 0 of a cell
   ``fab_tx_data``            out   128     clk_core   cell beat
   ``fab_tx_credit``          in    1       clk_core   one transmit credit returned
   ``fab_rx_valid``           in    1       clk_core   beat present
   ``fab_rx_first``           in    1       clk_core   beat 0 of a cell
   ``fab_rx_data``            in    128     clk_core   cell beat
   ``fab_rx_credit``          out   1       clk_core   one receive credit returned
   ``fab_rx_credit_vc``       out   4       clk_core   channel of the returned credit
   ``fab_link_up``            out   1       clk_core   block ready for cells
   ``tod_load``               in    1       clk_core   load the time of day
   ``tod_value``              in    40      clk_core   value to load
   ========================== ===== ======= ========== =============================================

In functional operation ``scan_mode`` and ``scan_en`` are 0. The chains
still pass data from ``scan_in`` to ``scan_out`` then, so in func each chain
port is timed against the clock of the tree that its chain runs on
(``clk_core`` for chains 24 and 25 and for chain 3\ *i* of lane *i*,
``rx_clk``\ *i* for chain 3\ *i* + 1 and ``tx_clk``\ *i* for chain
3\ *i* + 2). The receiver of
a beat ignores the first flag and the data in a cycle whose valid is 0, and
the fabric reads ``fab_rx_credit_vc`` only in a cycle with ``fab_rx_credit``
at 1. ``pcs_tx_block`` is free while ``pcs_tx_valid`` is 0.

3 Cell format
=============

A cell is four 128-bit beats that travel in consecutive cycles. Beat 0 holds
the header in bits 127:64 and block 0's payload in bits 63:0. Beats 1 to 3
hold blocks 1 and 2, 3 and 4, and 5 and 6, the lower-numbered block in bits
63:0.

.. table:: Data cell header (beat 0, bits 127:64)

   ====== ==================================================
   Bits   Field
   ====== ==================================================
   63     0 for a data cell
   62:60  lane
   59:54  sequence number, per lane, modulo 64
   53:40  sync headers of blocks 6 to 0, block 0 in 41:40
   39:0   ingress time-of-day tag
   ====== ==================================================

.. table:: Control cell header (beat 0, bits 127:64)

   ====== ==================================================
   Bits   Field
   ====== ==================================================
   63     1 for a control cell
   62:60  lane (the sending lane of a probe cell, the target lane of a configuration cell, 0 for the top)
   59:56  kind
   55:0   zero
   ====== ==================================================

.. table:: Control cell kinds

   ===== ======================== ==================================================
   Kind  Name                     Payload
   ===== ======================== ==================================================
   1     probe request            beat 0 [7:0] probe id, beat 1 [39:0] t1 and [103:64] t2
   2     probe response           as a request, and beat 2 [39:0] t3, [103:64] t4
   4     configuration write      beat 0 [51:48] target, [45:40] register, [31:0] data
   5     configuration read       beat 0 [51:48] target, [45:40] register
   6     configuration response   as a read, and [46] error, [31:0] read data
   ===== ======================== ==================================================

Every payload bit that the table does not name is zero when the block sends a
cell and is ignored when it receives one. The block accepts control cells of
kinds 1, 2, 4 and 5 from the fabric. A control cell of any other kind, a
configuration response included, is dropped and flags ``STATUS.bad_kind``.

The block writes the departure stamp into a probe cell that it sends (t1 in a
request, t3 in a response): *T* in the cycle in which beat 0 is on
``fab_tx_data``. It writes the arrival stamp into a probe cell that it
receives (t2 in a request, t4 in a response): *T* in the cycle in which beat 0
was on ``fab_rx_data``. Every other stamp field travels as the cell carries
it. A request therefore leaves with t2 at 0 and a response with t4 at 0.

A configuration cell selects its register by the target and register fields
alone, and the lane field of its header is ignored on receipt. Only a read is
answered. Its response carries the read's target and register fields, the
error bit and the read data. The response header's lane field holds the
target for targets 0 to 7 and 0 for any other target. A write returns no cell.

4 Fabric link
=============

4.1 Transmit
------------

The block sends a cell as four beats in consecutive cycles with
``fab_tx_valid`` at 1 and ``fab_tx_first`` at 1 on beat 0. It may send cells
back to back, one every four cycles. It sends a cell only while its transmit
credit count is above zero, and each cell spends one credit. Each cycle with
``fab_tx_credit`` at 1 returns one credit. A credit returned in the cycle in
which one is spent leaves the count unchanged. A credit on ``fab_tx_credit``
is in the count two cycles later, and a cell leaves it seven cycles before its
beat 0 is on ``fab_tx_data``.

When ``fab_link_up`` rises, the count is the value of the top register
``TX_CREDITS``. A write to ``TX_CREDITS`` changes the count by the difference
between the new and the old value. A write that lowers ``TX_CREDITS`` while
cells are in flight can take the count below zero (as far as -255), and the
block then sends nothing until returned credits bring it above zero again.
The fabric never returns more credits than cells it has taken.

At every cycle the number of cells whose beat 0 has been on ``fab_tx_data``
since link-up is at most the count at link-up, plus the changes made by
writes to ``TX_CREDITS``, plus the credits returned in earlier cycles. When
no cell waits in any lane and every credit has come back,
``TX_CREDIT_COUNT`` equals ``TX_CREDITS``.

4.2 Receive
-----------

The fabric sends a cell as four beats in consecutive cycles, with
``fab_rx_first`` at 1 on beat 0. The block receives a cell when beat 0
(valid and first at 1) is followed by three cycles with valid at 1 and first
at 0. A cell whose beats are not consecutive, or a beat without a cell, is
dropped and flags ``STATUS.rx_gap``, and cells before and after it are kept. A
beat 0 that interrupts a cell starts a new cell. A data cell goes to the
playout queue of the lane in its header and a control cell to the control
buffer. There are nine credit channels.

.. table:: Receive credit channels

   ======== ======================= ================ ==========================================
   Channel  Cells                   Initial credits  Credit returned when
   ======== ======================= ================ ==========================================
   0 to 7   data cells of lane 0-7  128              the cell is read for release, in r+3 of section 6, or later while other credits wait
   8        control cells           4                the cell leaves the control path
   ======== ======================= ================ ==========================================

A control cell leaves the control path when a probe cell is passed to its
lane, when the configuration decoder takes a configuration cell, and when a
cell of another kind is dropped. The fabric sends a data cell of lane *L*
against a credit of channel *L* and a control cell against a credit of
channel 8.

The block returns at most one credit a cycle, on ``fab_rx_credit`` with its
channel on ``fab_rx_credit_vc``. While credits wait, one leaves in every
cycle, and the order in which credits of different channels leave is free.
The fabric may spend a returned credit from the cycle after the one in which
it is on ``fab_rx_credit``. A cell sent against a returned credit is never
written over the cell whose read returned it, however soon it arrives.

A cell for a full queue or a full control buffer is dropped and flags
``STATUS.rx_overflow``, and its credit is not returned, because the fabric
sent it without one. A cell dropped for a gap returns the credit of the
channel in its header. A beat without a cell carries no header and returns
nothing. ``RX_DROPS`` counts every dropped cell (gap, full queue or buffer,
bad kind), and a beat without a cell is flagged but not counted.

4.3 Link-up and reset
---------------------

``fab_link_up`` is 0 while the core domain is in reset and rises after every
core register has left reset. It is 0 no later than the fifth rising edge of
``clk_core`` after ``core_rst_n`` falls, and it is first sampled at 1 at the
eighth rising edge after ``core_rst_n`` rises (section 9).
Before it rises the block accepts no cell and ignores ``fab_tx_credit``. A
beat or a credit is taken only at an edge at which ``fab_link_up`` is also
sampled at 1, and the block sends no beat and returns no credit on
``fab_rx_credit`` in a cycle in which ``fab_link_up`` is 0.

When it rises, the fabric holds the initial receive credits of section 4.2
and the block holds ``TX_CREDITS`` transmit credits. While ``fab_link_up`` is
0, the fabric discards every cell that the block sent before, or holds it
outside its credited buffer, and never returns a credit for such a cell,
neither while the link is down nor after it comes up again. ``fab_link_up`` stays 0 at least as long as
``core_rst_n`` is held low, and so for at least the minimum core reset of
80 ns, and the fabric must finish this link-down handling in that time.

5 Lane partition ports
======================

``ctu_lane`` is placed eight times as ``u_lane0`` to ``u_lane7``. Its PCS
ports are the top's ports of that lane without the number. Its ``rx_clk`` and
``tx_clk`` pins are driven by the top's clock muxes of that lane
(``u_rx_clock_mux``\ *i* and ``u_tx_clock_mux``\ *i*), which pass
``rx_clk``\ *i* and ``tx_clk``\ *i* in functional mode and the muxed core clock
in shift mode. The lane has no ``scan_clk`` pin. Every core-clock port of the
lane is registered inside the lane next to its pin, and on the top side. The
cycles below are counted at the lane's pins.

.. table:: ctu_lane core-side ports

   ====================== ===== ===== ==================================================
   Port                   Dir   Width Function
   ====================== ===== ===== ==================================================
   ``clk_core``           in    1     core clock, carries ``scan_clk`` in shift mode
   ``core_rst_n``         in    1     core reset, already synchronized and pipelined
   ``scan_mode``          in    1     static, no load inside the lane
   ``scan_en``            in    1     shift enable and clock gate test enable
   ``scan_in``            in    3     chains of the core, receive and transmit trees
   ``scan_out``           out   3     chain outputs
   ``ing_avail``          out   1     one pulse for each cell that the lane holds
   ``ing_grant``          in    1     send one cell
   ``ing_data``           out   128   cell beats
   ``egr_valid``          in    1     released cell beat
   ``egr_first``          in    1     beat 0 of a released cell
   ``egr_data``           in    128   released cell beat
   ``prb_valid``          in    1     probe cell received for this lane
   ``prb_response``       in    1     0 request, 1 response
   ``prb_id``             in    8     probe id
   ``prb_t1`` to ``t4``   in    40    the four stamps of the probe cell
   ``cfg_valid``          in    1     register access
   ``cfg_write``          in    1     1 write, 0 read
   ``cfg_addr``           in    6     register number
   ``cfg_wdata``          in    32    write data
   ``cfg_rvalid``         out   1     access done
   ``cfg_rdata``          out   32    read data
   ``tod_time``           in    40    time of day, one cycle ahead
   ``ofs_value``          out   40    applied playout offset
   ====================== ===== ===== ==================================================

The top keeps to the limits below at the lane's pins, and a lane testbench
must keep to them too.

- A grant refers only to cells announced on ``ing_avail`` in earlier cycles,
  and grants to one lane are at least four cycles apart.
- ``prb_valid`` pulses at most once in four cycles.
- Released cells may follow one another back to back, and ``egr_data`` is 0
  while ``egr_valid`` is 0, except in the cycle after the fifth rising edge
  of ``clk_core`` after ``core_rst_n`` falls.
- A new ``cfg_valid`` comes no earlier than the cycle after the
  ``cfg_rvalid`` of the previous access.

5.1 Ingress cells
-----------------

``lane_rx_pack`` takes ``pcs_rx_block`` in each ``rx_clk`` cycle in which
``pcs_rx_valid`` is 1 and collects seven blocks into a cell. A complete cell
is written whole into the ingress buffer of ``INGRESS_CELLS`` cells, or
dropped and counted in ``INGRESS_DROPS`` when the buffer is full. The
sequence number counts every completed cell, dropped ones too, so the far end
sees a drop as a sequence gap. The core side takes the tag when the cell's
write reaches it through the buffer's pointer synchronizer: the tag is T(c) -
``TAG_COMP`` for the cycle *c* in which the core side first sees the cell,
with ``TAG_COMP`` = 96 (6 ns). A partial cell, or one dropped, has no tag.

While ``rx_clk`` runs, cycle *c* begins no later than 12 ns after the rising
edge that samples the cell's seventh block, and the tag lies within 6 ns of
*T* at that edge. The bound needs a receive period of at most about 10 ns.
Tags of one lane follow the order of its cells.

The lane pulses ``ing_avail`` for one cycle for each cell that it holds, data
or probe, at most once a cycle. The arbiter never grants a lane more cells
than it has announced. For a grant in cycle *g* the lane drives beats 0 to 3
on ``ing_data`` in cycles g+4 to g+7, and 0 in every other cycle outside a
core reset. In a core reset ``ing_data`` is 0 from the seventh rising edge
of ``clk_core`` after ``core_rst_n`` falls. At a grant
the lane sends its oldest data cell, else a waiting probe response, else a
waiting probe request, so that probes never delay client data by more than one
arbitration round. The lane does not know its own number: it sends 0 in the
header's lane field, and the top writes the requester's lane number there.

5.2 Released cells
------------------

A released cell arrives as four beats in consecutive cycles with
``egr_valid`` at 1 and ``egr_first`` at 1 on beat 0. For beat 0 in cycle *e*
the lane writes block 0 into its transmit FIFO in cycle e+2, blocks 1 and 2 in
e+3, 3 and 4 in e+4, and 5 and 6 in e+5. A cell that does not fit whole is
dropped and counted in ``TX_OVERFLOWS``. While the lane's transmit side is in
reset, released cells are dropped.

The transmit FIFO holds 32 blocks. A cell fits when the core side sees at
least seven free places, and its view of the read side lags by at most two
blocks. Once the expectation of section 6.1 is set, a cell dropped because
it does not fit still advances the expected sequence number. No filler is
sent for a dropped cell. Its seven block periods are left out of the release
step of the next accepted cell (section 6.1), so the dropped cell's seven
places stay free and a stall of the PCS drops no more cells than its length
needs, while time lost at the far end before or after it keeps its length.

A released cell whose beat 0 is on ``egr_data`` while ``tx_rst_n`` is 0 is
dropped, and one whose beat 0 comes 20 ns or more after ``tx_rst_n`` rises is
kept (unless it does not fit). A cell in between is either kept whole or
dropped whole. A cell dropped during a transmit reset is not counted. A cell
whose beat 0 comes less than one ``tx_clk`` period and three core cycles after
``tx_rst_n`` falls may still be counted (in ``GAP_CELLS`` or
``TX_OVERFLOWS``), because the core side sees the reset through one
``tx_clk`` register stage and two core synchronizer stages.

5.3 Probe cells, registers and time
-----------------------------------

``prb_valid`` is 1 for one cycle for each probe cell that the fabric delivers
to the lane, with the cell's fields. For a request the lane ignores
``prb_t3`` and ``prb_t4``. ``cfg_valid`` starts one access, and the lane
answers it with ``cfg_rvalid`` for one cycle exactly three cycles later (read
data for a read, 0 for a write), and the top starts no other access before
that.
``cfg_rdata`` is 0 in every cycle in which ``cfg_rvalid`` is 0. ``tod_time``
in cycle *c* is T(c+1), so the lane's input register holds T(c) in cycle *c*.
``ofs_value`` is the applied playout offset of section 7.

6 Egress and playout
====================

Each lane's playout queue holds up to 128 cells in arrival order. The head
cell is released in the first cycle *r* in which *T* is at or after its
release time, the tag plus ``ofs_value``, once the head is loaded. Beat 0 of
the released cell is on the lane's ``egr_data`` in cycle r+5, and the whole
cell is in the transmit FIFO by cycle r+11, for every cell and lane. Lanes
have their own read paths, so releases of several lanes in one cycle all
proceed in that cycle.

The release time follows ``ofs_value``, and a change of the offset applies to
a head cell that waits, within four cycles. A cell that reaches an empty queue
after its release time has passed is released 5 cycles after its beat 3 is on
``fab_rx_data``, or 6 when its write waits for an even cycle. Two releases of
one lane are at least four cycles apart, so their beats never meet at the
egress port. The next head is fetched after each release. The first release
after a head that waited for its release time comes nine or ten cycles after
it, by the parity of its cycle, and each later one ten cycles after the one
before.

A load of the time of day is meant for start-up. When it moves *T* past the
release time of queued cells, those cells are released one after another as
fast as the lane's read path allows, and each one that does not fit in the
transmit FIFO is dropped and counted. When a load moves *T* back, queued cells
wait until *T* reaches their release times again.

6.1 Transmit side
-----------------

``lane_tx_out`` presents one block at a time with ``pcs_tx_valid`` at 1 from
its start, and a block is taken in each ``tx_clk`` cycle in which
``pcs_tx_ready`` is 1. Before the start ``pcs_tx_valid`` is 0. A slot that
finds the FIFO empty sends a filler block and counts one underrun, however
long the filler waits for ``pcs_tx_ready``.

A cell arrives at the output in the ``tx_clk`` cycle in which its block 0 is
first readable there, two to three ``tx_clk`` cycles after the core side
writes it. Its wait is the number of ``tx_clk`` cycles since it arrived.

With a start level *S* (``TX_START_LEVEL``), the output starts in the first
cycle in which the FIFO holds *S* blocks or, for *S* from 1 to 28, in which the
oldest cell in the FIFO has waited 7 floor((*S* - 1) / 7) cycles. With cells
arriving on time, one every seven cycles within one cycle, the two rules meet
within a cycle, and the output runs with about the smallest multiple of seven
at or above *S* in the FIFO. A cell lost before the start therefore does not
delay it. A start level of 0 starts the output at once, and a value above 28
never starts it, because a fifth cell (35 blocks) does not fit. With cells
arriving on time, values from 8 to 28 keep the output running without
underrun or overflow, and the latency after each start is the same within
two blocks.

The lane measures the ``tx_clk`` period *P* over 64 ``tx_clk`` cycles first,
then over 128, 256 and so on up to 2,048, and from then on over every 2,048
cycles. It counts the time of each measure on the core clock at the rate of
*T*, 128 sixteenths of a ns every nine cycles (section 1.2), on a count of
its own, so that a load of *T* changes no measure. Each measure is good to
one core cycle over its length. A reset of the core or of the transmit side
leaves *P* unknown and starts the measure again, so that no measure spans a
reset, nor a change of the ``tx_clk`` rate made in a transmit reset. *P* is
known again within 80 ``tx_clk`` cycles after a core reset ends or
``tx_rst_n`` rises. A period of 8 ns or more is never known.

Each accepted cell has a release step: the time *T* from beat 0 of the cell
accepted before it to its own beat 0 on ``egr_data``, less 7 *P* for each
cell dropped between them because it did not fit. The step is long when it
is 2^15 sixteenths of a ns (2.048 us) or more, or below zero. A cell
accepted while *P* is not known has a step of 0, and so has the first cell
accepted after a reset of the core or the transmit side, or after *P* was
last unknown. A load of *T* between two accepted cells adds the load's step
to the later one's step, modulo 2^16 sixteenths of a ns, and makes that step
long where bit 15 of *T* changes twice between the two cells.

After the start, the output places each block 0 against a reference that
follows the releases. For each block 0 that leaves it keeps a lag *a*, the
part of its release's deviation from its slot that the reference keeps.
Block 0 of a cell whose step *s* is not long is held, and gap fillers are
sent meanwhile, until the first slot *n* after the block 0 sent before it
for which (*n* + 1/2) *P* is at or above *s* + *a*, with *a* the lag of that
earlier block 0, so that it leaves the nearest whole number of blocks after
the reference. Its own lag is then 15/16 (*s* + *a* - *n* *P*): the reference
moves a sixteenth of the way toward each release, and so follows the mean of
the releases over about 16 cells. The output counts (*n* + 1/2) *P* - *a* up to
2^15 sixteenths of a ns (2.048 us), and judges a block 0 that leaves later
than that after the one before as if it left there. The reference restarts, with a lag of
-*P*/8 as if the release were *P*/8 late, on the first block 0 after a
reset, on a block 0 whose step is long or 0 or that leaves when the output
did not know *P* as the block 0 before it left, and on a block 0 for which
(*n* + 1/2) *P* - *s* - *a* is one period or more, because it could not
leave sooner: its release lay more than half a block before the reference,
or the FIFO held no block for it. Block 0 of a cell with a long step is held as at a
start: while the FIFO holds fewer than *S* blocks and for at most 7
floor((*S* - 1) / 7) slots, or 21 slots for *S* above 28. A slot counts
toward a hold whether it sends a gap filler, an underrun filler or a block.
The start's own load and the first block 0 after a reset are never held,
and neither is a block 0 whose step is 0, or whose step is not long when the
output did not know *P* as the block 0 before it left.

Cells on time therefore leave one every seven slots, and every block keeps
the latency of the run's start within the spread of the cells' release
times: a release that lies less than half a block from the reference holds
nothing, so the spread of single releases and slews of ``ofs_value``, which
the reference follows, never move the output, and the FIFO level takes up
the offset's slews. Client time that the far end
loses or pauses (cells lost whole, blocks lost in a receive reset, cycles
without ``pcs_rx_valid``, or a restart on the same grid of tags) moves the
releases by whole blocks against the reference and keeps its length at the
output in whole blocks. This holds while each release lies within half a
block of the mean that the reference follows, and, in the cells after a
restart, before the reference has moved to that mean, while no release lies
5/8 of a block or more after the one on which it restarted; and while no
slot finds the FIFO empty. Releases that spread over less than 3/8 of a
block about their grid meet it in any order. The reference averages over
about 16 cells, so releases that scatter at random over three core cycles
(2.7 ns) about their grid at 16GFC, where half a block is 2.35 ns, keep it
near their middle and meet it too. A block 0
that arrives after its slot has passed leaves at once and restarts the
reference, and later cells keep the longer latency. After a long step the
output keeps the latency of a start within two blocks. Gap fillers count neither as underruns nor in ``UNDERRUNS``.

The lane checks each released cell's sequence number against the one
expected. The first cell after a reset of the core or the transmit side sets
the expectation, and a cell with another number counts in ``GAP_CELLS``. The
sequence number sets no hold.

``TX_START_LEVEL`` reaches the transmit side through a handshake, within 3
core cycles and 4 ``tx_clk`` cycles of the write's ``cfg_valid``, and is used
by the start and by the holds after a long step. A write while the lane is
running therefore applies to the start depth from the next start, after a
transmit or core reset, and to the next long step's hold. A write
in the interval between such a reset and the start starts the output at
either the old or the new level. A write that comes while the previous one is
still crossing, within about 30 ns of it, crosses once that one is
acknowledged.

7 Servo
=======

The servo answers every probe request that it receives with a response that
carries the request's id, t1 and t2, whether or not it is enabled, so the far
end can always measure. It holds at most one request and one response
waiting. A request that arrives while a response waits is dropped and flags
``STATUS.probe_drop``.

While ``CTRL.servo_enable`` is 1 the servo sends a probe request every
``PROBE_INTERVAL`` cycles, and a value of 0 acts as 1. The first request's
pulse on ``ing_avail`` comes ``PROBE_INTERVAL`` + 4 cycles after the
``cfg_valid`` of the write that sets ``servo_enable``, later while other
announcements are owed, and each later one a multiple of ``PROBE_INTERVAL``
after the one before. When a request falls due while the previous one still
waits to be sent, no new request is made. A write of ``PROBE_INTERVAL``
applies to the running count at once. Each new request takes the next probe
id, 1 for the first after a core reset. A response is accepted only when its
id is that of the last request sent, only once for that request, and only
while ``servo_enable`` is 1. Any other response is ignored.

From an accepted response the servo computes, in signed 40-bit differences
halved by an arithmetic shift:

- mean path delay D = ((t4 - t1) - (t3 - t2)) / 2
- offset term theta = (t2 - t1) - D
- target offset = ``LATENCY`` - theta

The difference of the two differences is formed in 41 bits before it is
halved, and D is exact to within the rounding of the shift toward minus
infinity. Theta and the target are taken modulo 2^40, with ``LATENCY``
extended by eight zero bits.

While the servo is not locked (after reset, and while ``servo_enable`` is 0),
``ofs_value`` equals ``LATENCY``. The first response after the servo is
enabled sets ``ofs_value`` to the target and locks it. Each later response
moves ``ofs_value`` toward the target by at most ``SLEW_STEP``, in the
direction of the sign of the signed difference target - ``ofs_value``. The
move is the smaller of ``SLEW_STEP`` and the size of that difference, so
``ofs_value`` reaches the target without passing it.

8 Registers
===========

Registers are reached by configuration cells. The target field selects lane 0
to 7 or the top (8). A read of an unlisted register returns 0 and a write to
one is ignored. A configuration cell to another target returns a response with
the error bit set, for a read, and flags ``STATUS.bad_target``. A write to
another target only raises the flag.

Configuration cells are served one at a time in arrival order, each complete
before the next begins, so two accesses to one register take effect in the
order in which they arrived: a read after a write returns the written value.
A read is complete when its response, holding the read data, enters a queue
of four responses that wait for transmit credits, and the next access begins
meanwhile. A read that finds four responses waiting is held until one has
been sent, however long the fabric holds the transmit credits, because with
``TX_CREDITS`` above zero the count rises again as the credits in flight
come back. If ``TX_CREDITS`` is 0 and the transmit credit count has been
zero or below for the previous 128 cycles, with no write to ``TX_CREDITS``
among them, the read is dropped instead, with no access and no response. It
is counted in ``RX_DROPS`` and flags ``STATUS.rx_overflow`` as a cell dropped
at a full buffer, and its channel 8 credit is returned, so a later write to
``TX_CREDITS`` is still served.

.. table:: Lane registers

   ==== ==================== ====== ========== ==============================================
   No.  Name                 Access Reset      Function
   ==== ==================== ====== ========== ==============================================
   0    CTRL                 rw     0          [0] servo_enable
   1    PROBE_INTERVAL       rw     4096       [23:0] cycles between probe requests, longer than the probe round trip, or no response is accepted
   2    LATENCY              rw     16384      [31:0] configured latency, sixteenths of a ns
   3    SLEW_STEP            rw     16         [15:0] largest offset change per update
   4    TX_START_LEVEL       rw     16         [5:0] blocks in the transmit FIFO at start
   5    STATUS               w1c    0          [0] ingress_drop, [1] tx_overflow, [2] underrun, [3] seq_gap, [4] probe_drop
   6    INGRESS_DROPS        ro     0          [15:0] cells dropped at a full ingress buffer
   7    TX_OVERFLOWS         ro     0          [15:0] cells dropped at a full transmit FIFO
   8    GAP_CELLS            ro     0          [15:0] cells that arrived after a sequence gap. A cell dropped because it does not fit counts only in TX_OVERFLOWS.
   9    UNDERRUNS            ro     0          [15:0] underrun filler blocks
   10   PATH_DELAY_LO        ro     0          [31:0] D[31:0], and a read takes D[39:32] for PATH_DELAY_HI
   11   PATH_DELAY_HI        ro     0          [7:0] D[39:32] as of the last read of PATH_DELAY_LO
   12   OFFSET_LO            ro     16384      [31:0] ofs_value[31:0], and a read takes the top bits for OFFSET_HI
   13   OFFSET_HI            ro     0          [7:0] ofs_value[39:32] as of the last read of OFFSET_LO
   14   OFFSET_TERM_LO       ro     0          [31:0] theta[31:0], and a read takes the top bits for OFFSET_TERM_HI
   15   OFFSET_TERM_HI       ro     0          [7:0] theta[39:32] as of the last read of OFFSET_TERM_LO
   ==== ==================== ====== ========== ==============================================

.. table:: Top registers (target 8)

   ==== ==================== ====== ========== ==============================================
   No.  Name                 Access Reset      Function
   ==== ==================== ====== ========== ==============================================
   0    TX_CREDITS           rw     16         [7:0] transmit credits at link-up
   1    STATUS               w1c    0          [0] rx_gap, [1] rx_overflow, [2] bad_kind, [3] bad_target
   2    TX_CREDIT_COUNT      ro     16         [7:0] transmit credits now held
   3    RX_DROPS             ro     0          [15:0] received cells dropped
   ==== ==================== ====== ========== ==============================================

Counters saturate at their largest value. A write of 1 to a STATUS bit clears
it, and a flag raised in the cycle of the write stays set. Bits outside a
register's fields read as 0 and are ignored on a write. ``TX_CREDIT_COUNT``
reads 0 while the count is zero or below. Every link-up follows a core reset,
which sets ``TX_CREDITS`` to 16. The count therefore starts from 16, and a
write after link-up sets any other number.

A read returns the register as it stood before any event of the same cycle,
and that event still counts. A read of a LO register and its snapshot for the
HI register come from the same value.

9 Resets
========

Each clock domain has its own reset. ``core_rst_n``, ``rx_rst_n``\ *i* and
``tx_rst_n``\ *i* are asserted asynchronously and released through a
synchronizer of two stages in their own domain. Functional registers take the
synchronized reset synchronously, so a reset acts only while its clock runs.

The core reset is synchronized once, at the top, and reaches every core
register at both levels through four further register stages, so the whole
core domain leaves reset in one cycle. A lane's registers get it through two
stages in the top, the lane's pin register and the lane's unit stage, and the
top's registers through three stages in the top and a copy of the last stage
in each region. ``fab_link_up`` is first sampled at 1 at the eighth rising
edge of ``clk_core`` after ``core_rst_n`` rises.

The effect and minimum length of each reset are listed below.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 16 62 22

   * - Reset
     - Effect
     - Minimum length
   * - ``core_rst_n``
     - Clears every core register, both levels, and the ingress buffers'
       write sides, sequence counters and the transmit FIFOs' read sides of
       every lane. ``fab_link_up`` falls.
     - 80 ns, with every clock running
   * - ``rx_rst_n``\ *i*
     - Clears lane *i*'s packer, so a partial cell is lost. Cells already
       written stay and are sent, and the sequence continues.
     - 8 cycles of ``rx_clk``\ *i*
   * - ``tx_rst_n``\ *i*
     - Stops lane *i*'s output (``pcs_tx_valid`` 0) and empties its transmit
       FIFO. Released cells are dropped until it ends, and the first cell
       after it sets the expected sequence.
     - 8 cycles of ``tx_clk``\ *i*

The receive side takes the blocks sampled from the fourth rising edge of
``rx_clk``\ *i* after ``rx_rst_n``\ *i* rises. No port accepts a transfer while
the logic behind it is in reset: blocks are ignored during a receive reset,
released cells are dropped during a transmit reset, and the fabric sends
nothing before ``fab_link_up``.

A core reset alone leaves the packers running. A cell that completes while
the buffer's write side is in reset is discarded without a count, and the
first cell written afterwards carries sequence number 0. The output of every
lane stops as for a transmit reset and starts again at the start level. The
registers of both levels return to their reset values, every playout queue is
emptied and *T* stays at 0 until the link comes up.

A receive reset alone touches neither the core nor the transmit side, and it
uses no sequence number for the lost partial cell. A cell whose seventh block
is sampled at the first or second rising edge after ``rx_rst_n``\ *i* falls
may be kept or lost. A kept one is written at the next ``rx_clk``\ *i* edge.
If the clock stops before that edge, the cell is written and tagged when the
clock returns, and the bound of section 5.1 does not hold for it. A transmit
reset alone touches neither the core nor the receive side.
``pcs_tx_valid``\ *i* is 0 no later than the third rising edge of
``tx_clk``\ *i* after ``tx_rst_n``\ *i* falls, and the credits of the cells
dropped meanwhile are returned as usual. Registers keep their values across a
receive or transmit reset.

10 Requests that meet
=====================

The outcome where two requests meet on one address, resource or cycle is
listed below.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A write and a read of one lane's playout macros in one cycle
     - Both proceed. The even macro is written only in even cycles and read
       only in odd ones, and the odd macro the reverse, so they never meet on
       one macro. Cells of a lane that arrive while it releases are neither
       delayed nor reordered, and each released cell carries the words
       written for it.
   * - Releases of several lanes in one cycle
     - All proceed in that cycle, each with beat 0 on its ``egr_data`` in
       r+5. Their credits wait and leave one a cycle, in a free order.
   * - Several cells of one lane due at once
     - Released one after another in queue order, as fast as the lane's head
       fetch allows and at least four cycles apart.
   * - A credit on ``fab_tx_credit`` in the cycle in which one is spent
     - The count is unchanged and both are counted.
   * - A write to ``TX_CREDITS`` in the cycle of a credit return or a spend
     - The count takes the write's difference, the return and the spend
       together.
   * - Receive credits of several channels due in one cycle
     - One leaves in each cycle, in a free order, and none is lost.
   * - A receive credit and the cell that the fabric sends against it
     - The cell is written into a free slot, never over a cell that has not
       been read.
   * - Two configuration accesses to one register
     - They take effect in arrival order, each complete before the next
       begins. A read after a write returns the written value.
   * - A configuration access and a hardware update of the same register in
       one cycle
     - A read returns the value before the update, and the update counts. A
       clearing write leaves set a flag raised in its cycle.
   * - A time-of-day load with cells queued
     - Cells whose release time the new *T* has passed are released at once,
       one after another. Each one that does not fit in the transmit FIFO is
       dropped, counted in ``TX_OVERFLOWS`` and flags ``STATUS.tx_overflow``.
       Cells whose release time is still ahead wait for it.
   * - A time-of-day load and a tag, stamp or compare near it
     - Each uses *T* of its own cycle, the old time before cycle c+4 and the
       loaded time from it. A probe whose stamps straddle the load gives one
       wrong update, limited to ``SLEW_STEP`` once the servo is locked.
   * - An ``ing_avail`` pulse and a grant of the same lane in one cycle
     - The grant refers to cells announced earlier, and the arbiter counts
       both.
   * - A grant while a data cell and probe cells wait
     - The oldest data cell is sent. Probe cells wait for a later grant.
   * - A probe request from the far end while a response waits
     - The request is dropped and flags ``STATUS.probe_drop``.
   * - A completed cell at a full ingress buffer
     - The cell is dropped and counted in ``INGRESS_DROPS``, and its sequence
       number is used, and the far end sees the gap.
   * - A released cell during a transmit reset
     - The cell is dropped, and its credit is returned. It is not counted
       once the core side sees the reset (section 5.2).
