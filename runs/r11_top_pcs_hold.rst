========================================
Run 11: top tree on the lane's new model
========================================

The top was placed and its tree built again on the lane's views of run 10,
taken from the lane's ``4_cts`` database (the routed lane was not ready).
Three changes from run 9 went in:

- The lane's model refers its PCS budgets to its own pins (run 10).
- The top's root mux and trunk buffers are SLVT. In run 9 the trunk alone
  took about 265 ps to the last lane column, and the groups balanced to it
  reached 576 to 651 ps against 600.
- Each of the top's own chains ends on its flop nearest the ``scan_out``
  pin. In run 9 chain 24 ended in the east logic, 450 um from its pin, and
  ``u_tod.value_q[4]`` to ``scan_out[24]`` was the worst path. Now::

     [INFO FLW-0091] chain scan_in[24] ends on ofs_value_q\[15\]_reg, 7 um from scan_out[24]
     [INFO FLW-0091] chain scan_in[25] ends on u_playout.gen_lane\[0\].hold_data\[35\]_reg, 30 um from scan_out[25]

.. table:: Top against run 9, SS setup and FF hold (ps)

   ======================== ================= =================
   Figure                   Run 9             Run 11
   ======================== ================= =================
   balance target           597 to 602 ps     553.0 ps
   groups, min to max       576 to 651 ps     495 to 604 ps
   func after repair        -79.3 / +2.5      +0.1 / +4.0
   hold buffers, func       not counted       2,638 (2.6%)
   hold buffers, shift      16,845 (14.7%)    9,216 (8.6%)
   ======================== ================= =================

The func figures now meet, and the PCS inputs no longer need delay at the
top. The shift repair still adds about 6,600 hold buffers. They sit in the
edge bands, about 470 in each 20 um bin along the north and south edges,
because the lanes' func model launches ``pcs_tx_block`` from the lanes'
``tx_clk`` pins while the top's shift budget counts from the mean scan_clk
arrival at its registers (about 300 ps at FF). In silicon the lane's
transmit registers are clocked in shift mode from its ``scan_clk`` pin, which
comes through the top's scan_clk distribution, so these buffers answer the
model and not the layout.

Two fixes were tried on the way and dropped:

- Shift outputs counted from scan_clk at the pins (``against = "pin"``). The
  sign-off command's lock check refuses that setting in a file that is not
  locked, since it moves the locked budgets.
- Clocks generated on each lane's ``rx_clk`` and ``tx_clk`` pins from its
  ``scan_clk`` pin. OpenSTA finds no path from the master clock through the
  lane's model (STA-1062), so the constraint is not usable.

The kit's HB delay cells were freed for the top's hold repair in this run.
No run without them was made on this model, so their effect is not known,
and they are barred again.

The lane's views are now written in both modes. In the shift-mode model
the PCS arcs refer to the lane's ``scan_clk`` pin, and the top's flow
reads those models in its shift sessions. The sign-off command takes one
Liberty per corner for a hardened block, in every mode, so it will time
the top's shift mode with the func model and show the hold misses at the
PCS outputs that the layout does not carry. Flat timing of both netlists
in shift mode is the check that stands in for that item.
