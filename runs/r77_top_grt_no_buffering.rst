======================================================
Run 77: setup repair at global route without buffering
======================================================

Run 77 follows run 76. It runs the top's global route stage of commit
8d69361 on the tree of run 73 (the build folder's ``4_cts.odb`` of the
next make build, with the port register pads) in a scratch folder on four
threads, without the rebalance of run 75, and repairs setup with
``repair_timing -skip_buffering``, so that the repair only sizes, swaps
thresholds and pins, clones and removes buffers. Each fresh estimate
follows ``detailed_placement``, ``global_route -end_incremental`` and a
new ``estimate_parasitics -global_routing``. The scratch script is not
part of the flow.

1 Result
========

The following table gives the worst slacks at SS and FF over all path
groups (ps), beside run 76, which repaired with buffering on run 71's
tree.

.. table:: Run 77, setup repair with and without buffering

   ============================================ ========== ===========
   Point                                        Run 77     Run 76
   ============================================ ========== ===========
   After the full global route, setup           -351.4     -803.9
   After repair_design, fresh estimate, setup   -182.0     -285.1
   After setup repair, repair's view            -26.1      -8.9
   Fresh estimate after the setup repair        -34.6      -
   After hold repair, repair's view, setup      -34.5      -8.9
   After hold repair, repair's view, hold       +10.0      -4.2
   After hold repair, fresh estimate, setup     -47.5      -143.4
   After hold repair, fresh estimate, hold      -14.6      -1.7
   ============================================ ========== ===========

Without buffering the setup repair's own view and the fresh estimate
agree within 8.5 ps, where with buffering they differed by 134.5 ps. The
buffers that the setup repair inserts are therefore where the stage lost
most of its setup in run 76. The hold repair still moves both figures
between its view and the fresh estimate, by 13.0 ps of setup and 24.6 ps
of hold.

2 Not checked
=============

The two runs started from different trees. The hold buffers of run 77
were not counted, and its combination with run 75's rebalance is not
known. The flow was not changed.
