=====================================
Run 38: the lane's post-route ECO routed
=====================================

Run 38 repeats the functional-mode ECO on run 18's routed lane, in a
scratch copy of the repository on four threads, with the changes to
``flow/eco.tcl`` that this record describes. Run 18's four tries had
stopped with 410,000 markers or more early in the first iteration.

Causes
------

The ECO session extracted the routed database before repairing it.
``extract_parasitics`` rewrites every net's wire in memory: a DEF written
from the lane before and after extraction in one session went from 30.9 MB
to 15.4 MB, its RECT patches from 43,240 to 0 and its NEW path statements
from 558,049 to 39,373, and the router then started from that layout. Each
mode now extracts its source database in a session of its own and writes a
SPEF, and the repair session reads it for each corner. That SPEF's body is
the same as the sign-off run's ``SS.spef``. The first try on it had 356
markers at 30% of the first iteration, against 414,400 in run 18.

That try then stopped with::

   [ERROR DRT-1231] Pin u_tx_fifo.g_bank\[1\].g_entry\[14\].entry\[15\]_reg/SE does not have access point

on a net that the repair had not touched. The pin's M2 wire runs along the
pin across a gcell edge (x = 11.970 um), while its access point lies at
x = 11.961 um. The router takes up routed nets again one worker box at a
time, and a box that holds the pin but none of its access points raises
the error. This reading comes from the router's source, not from its log.
The ECO now also removes the wires of every untouched net whose wire along
a pin above M1 crosses a gcell edge: 129 nets on the lane, all on scan
flops' D, SE and SI pins, besides the 274 that the repair changed.

Setup is repaired by sizing and pin swaps only, because buffering on the
restored global routes stopped with ``RSZ-0074`` in run 18.

Route and timing
----------------

The repair added 132 hold buffers and resized 3 cells, and the detailed
route reached no marker:

.. table:: Run 38, router markers by iteration

   ========= ======== ==========
   Iteration Markers  Elapsed
   ========= ======== ==========
   0         2,375    23:45
   1         739      24:53
   2         658      17:16
   3         94       14:35
   4         16       10:22
   5         5        1:52
   6         0        about 25 min
   ========= ======== ==========

The session took 2 h 05 min, with a peak of 14.4 GB, beside other jobs.
Fill, the placement check and the supply check passed.

The table below gives the flow's report sessions on extracted parasitics,
with the SPEF read for each corner as the sign-off run reads it.

.. table:: Run 38, the lane before and after the functional ECO

   ==================== ============ ============
   Mode, check          Before       After
   ==================== ============ ============
   func setup, SS       -10.7 ps     +0.8 ps
   func hold, SS        +22.7 ps     +26.0 ps
   func hold, FF        -5.3 ps      -2.0 ps
   shift hold, FF       -4.9 ps      -5.5 ps
   slew violators       31 pins      31 pins
   ==================== ============ ============

The func hold that remains is ``scan_in[0]`` to ``core_reset_n_reg/SI``,
where hold repair stopped with ``RSZ-0064``. Its setup is the worst
clk_core setup path at +10.4 ps, so the two appear to conflict, but that
was not examined. Reading one SPEF for all corners had timed FF hold at
-3.9 ps, so ``ctu_extract`` now reads its SPEF once for each corner.

Not done
--------

The shift-mode ECO was not run, and neither was a sign-off run of the new
database. Slew was not repaired. The sign-off run's shift hold of -31.2 ps
at SS was not compared with the flow's report, which reads shift hold at
SS as +92.4 ps. The ECO was not tried at the top, where the flow passes the
routed database on unchanged (``eco_repair 0``) until it has been.
