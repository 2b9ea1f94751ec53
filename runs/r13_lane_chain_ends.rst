============================================
Run 13: lane chains that start at their pins
============================================

Run 13 repeats run 10 from the floorplan with each chain beginning on the
flop nearest its ``scan_in`` pin and ending on the flop nearest its
``scan_out`` pin. Placement is unchanged apart from the chain order; the
floorplan check passes (57.67%, 3 chains, 6,497 flops)::

   [INFO FLW-0091] chain scan_in[0]: 4482 flops from core_reset_n_reg to egr_data_q\[8\]_reg
   [INFO FLW-0091] chain scan_in[1]: 1887 flops from u_ingress_buffer.g_entry\[1\].entry\[144\]_reg to u_ingress_buffer.g_entry\[2\].entry\[144\]_reg
   [INFO FLW-0091] chain scan_in[2]: 128 flops from pcs_tx_block\[17\]_reg to pcs_tx_block\[7\]_reg

.. table:: Lane at global route before repair, run 10 against run 13 (ps)

   ============= ============== ==============
   Figure        Run 10         Run 13
   ============= ============== ==============
   setup WNS     -40.7          -28.9
   setup TNS     -77.6          -78.3
   hold WNS      -31.3          -20.2
   hold TNS      -249.8         -385.3
   ============= ============== ==============

The first global route needed 19 of its 50 extra iterations and ended
without overflow. The repair then left one hold miss on the new first flop
of chain 0, and the incremental route after it stopped::

   final |       0 |      18 |            0 |    +0.3% | -20.226 | -20.226 | core_reset_n_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

``core_reset_n_reg`` registers ``core_rst_n`` at the south edge, next to
``scan_in[0]``, so the chain's input hop is now short. On the database
after the tree (placement parasitics) the hop from ``scan_in[0]`` had
+8.6 ps of setup at SS and +2.1 ps of hold at FF: the port's window of
700 ps outside and 0 ps hold leaves the lane 148 ps at SS for its input
buffer, the wire and the flop, and the hop itself takes about 111 ps there.
Delaying it by the 20 ps that hold asks for at FF costs about twice that at
SS, so the repair stops. The chain ports' split between the lane and the
top (700 ps outside the lane) is the setting to revisit. The congestion of the incremental
route is marginal (the first route needed 19 extra iterations at the same
adjustments). The stage's database was not written.

Run 14 repeats the global-route stage of run 13 with the repaired lane
routed again in full (50 congestion iterations) in place of the incremental
route. It ended without overflow in 8 minutes::

   clk_core     max           5.2          0.0      9190
   clk_core     min          -2.7         -8.4      9190
   clk_core        5.2      4  scan_in[0] -> core_reset_n_reg/SI

.. table:: Lane after global route and repair, run 10 against run 14

   ================== ============== ==============
   Figure             Run 10         Run 14
   ================== ============== ==============
   setup WNS / TNS    -63.9 / -63.9  +5.2 / 0.0
   hold WNS / TNS     -0.5 / -0.5    -2.7 / -8.4
   hold buffers       2,731 (4.89%)  2,790 (4.99%)
   clk_core skew      74.6 ps        42.9 ps
   clk_core insertion 261 to 336 ps  260 to 303 ps
   ================== ============== ==============

The hold misses left (-2.7 ps at worst, -8.4 ps in total) are
for the ECO on the routed lane.

Run 15, the detailed route of run 14, followed run 10's course (12,952
markers after the first iteration, then 2,663 and 2,230) and was stopped in
its fourth iteration after 65 minutes, because a three-hour route could not
end before the session's runs were stopped. No routed database exists.
