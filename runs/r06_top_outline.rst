=========================
Run 6: top outline at 2:1
=========================

Runs 4 and 5 placed the top at 2.046:1, because the lane (114.48 x 57.24 um)
is larger than the 108 x 54 um that four lanes in a 2:1 outline with 12 um
strips allow. The floorplan script now derives the outline from the lane
abstract, the 84 um macro height and the strips, and adds a band of rows
between each lane row and the die edge. Those rows hold the buffers that
every switching PCS port needs, because the electrical check does not accept
a top port that meets only a hardened block's pin.

.. code-block:: text

   PASS  outline    die 458.784 x 229.230 um (2.001:1), core 2.007:1, target 2.0:1 within 2%
   PASS  channels   widest 11.97 um between u_lane4 and u_playout.gen_lane\[0\].u_sram_even.u_macro, limit 12.0 um
   PASS  chains     2 chains, 11327 flops, 0 scan inputs open
   FLOORPLAN CHECK PASS ctu_top: 9 checks on build/ctu_top/3_place.odb

.. table:: Top placement before and after

   ======= ===================== ======== ============ ============ =========
   Run     Die (um)              Ratio    WNS (ps)     TNS (ps)     Cells
   ======= ===================== ======== ============ ============ =========
   5       459.648 x 224.640     2.046    -2.2         -3.1         38,414
   6       458.784 x 229.230     2.001    -42.1        -230.5       39,791
   ======= ===================== ======== ============ ============ =========

Run 6 ran at six threads beside the lane's routing. Its setup slack is worse
than run 5's because the port buffers and the scan enable repair add cells,
and the strips are narrower. It stays inside the placed target of -44 ps.
The worst paths are still the release compare in the pin channels. The
early sign-off run on this database ended SIGNOFF PARTIAL with lock,
placement, constrained, exceptions and sdc passing. The layout picture in
The picture of this run was replaced by that of run 12.
