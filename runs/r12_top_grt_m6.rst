=====================================================
Run 12: top on the lanes' shift models, global route
=====================================================

Run 12 repeats run 11 from the floorplan with the lanes' shift-mode models
in the top's shift sessions and the HB delay cells barred again. The tree
is unchanged (balance target 553.0 ps, groups 495 to 604 ps at SS with
placement parasitics).

.. table:: Top hold repair, run 11 against run 12

   ======================== ================= =================
   Figure                   Run 11            Run 12
   ======================== ================= =================
   func, setup / hold       +0.1 / +4.0 ps    +0.5 / -0.2 ps
   hold buffers after func  2,638 (2.6%)      2,634 (2.6%)
   hold buffers after shift 9,216 (8.6%)      4,664 (4.6%)
   cells after the tree     -                 47,108
   ======================== ================= =================

The shift repair no longer pads the PCS outputs. The func hold figure is
read after the shift repair, with placement parasitics.

Global routing still overflowed. The flow's stage was stopped in its extra
iterations, and a diagnostic route of the same database (the flow's
layers and adjustments, ``global_route -congestion_iterations 3
-allow_congestion``, no repair) gave::

   M2   524988   195206   37.18%   5 / 1 /  7291
   M3   876607   276308   31.52%   2 / 3 /  1705
   M4   897484   357530   39.84%   6 / 1 /  9570
   M5  1173609   290440   24.75%   3 / 3 /   357
   M6  1110600   698959   62.94%   6 / 0 / 21697
   M7  1129835    71439    6.32%   1 / 2 /    68
   Total                            23 / 10 / 40688

Nine tenths of the overflow in the congestion report is horizontal, and
most of it lies between x = 240 and 400 um, over the lanes of the eastern
columns and their channels. The cause is the lane's abstract. It is written
with ``-bloat_occupied_layers``, so it blocks M2 to M6 over the whole lane,
and the top's only layer above the lanes is M7, which is vertical. Every
east-west connection must then run in the channels of at most 12 um and in
the strips, while M7 carries 6% of its capacity. Run 9's overflow had the
same source behind the hold buffers.

The fix is an abstract of the routed lane without bloated obstructions, so
that the top can use the free M4 and M6 tracks over the lanes (the lane
used 57% of M4 and 35% of M6 in run 10), or a lane routed on M2 to M5 with
M6 left to its straps and to the top. Either needs the routed lane first.
Detailed routing of the top was not started.
