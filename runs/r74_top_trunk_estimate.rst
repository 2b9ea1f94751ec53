==============================================================
Run 74: core clock arrivals of the top, tree stage and routed
==============================================================

Run 74 compares the core clock's arrivals on the top of run 69 at two
points of its build: the tree stage's database (``4_cts.odb``) with the
flow's placement estimate, and the routed straps stage
(``5_3_straps.odb``) with the SS SPEF that the sign-off command extracted
from it in run 69. Every figure is the rising arrival at SS from OpenROAD
26Q2 sessions on two threads, reading the kit's SS and FF Liberty, the
lane views that run 69 used and ``constraints/ctu_top.func.sdc``. The
scripts were scratch scripts and are not part of the flow.

1 Finding
=========

The tree stage balances the trunk's branches, gate groups and lane taps
on the placement estimate, and routing then moves them apart by up to
60 ps along the trunk. The worst routed hold path of run 69 (FF, -36.0
ps, ``u_playout.gen_lane[4].data_cell_reg`` to
``u_fabric_tx.departure[0]_reg/SI``) has 139 ps of clock skew between a
leaf of branch 0 (287 ps at FF) and a leaf of branch 2 (426 ps).

The following table gives the arrival at each trunk buffer's input and at
the inputs of the branch, gate group and lane tap buffers that it feeds
(ps). The last column is the estimate with the trunk's non-default rule
taken off its nets.

.. table:: Run 74, core clock arrivals at SS

   =============== ========== ====== ======= ===================
   Buffer input    Tree stage Routed Routed  Tree stage, no
                                     - tree  trunk rule
   =============== ========== ====== ======= ===================
   clock_trunk_0   72.0       66.7   -5.3    75.7
   clock_trunk_1   110.2      119.0  +8.8    133.1
   clock_trunk_2   144.0      166.3  +22.3   192.0
   clock_trunk_3   177.7      214.8  +37.1   251.1
   clock_trunk_4   207.8      253.2  +45.3   299.0
   clock_branch_0  384.0      373.9  -10.1   385.7
   clock_branch_1  397.3      411.9  +14.5   424.5
   clock_branch_2  394.9      423.8  +28.9   447.5
   clock_branch_3  406.7      450.5  +43.8   485.2
   clock_branch_4  404.0      451.7  +47.8   500.4
   clock_gates_0   285.7      275.4  -10.3   288.1
   clock_gates_4   327.9      375.4  +47.5   424.3
   clock_lanes_0   229.8      220.3  -9.5    231.4
   clock_lanes_7   250.3      291.8  +41.6   329.0
   =============== ========== ====== ======= ===================

Each trunk hop of about 100 um (a BUFx16f driving four tap buffers
beside it and the next trunk buffer) takes 33.8 ps in the estimate, 47.3
ps routed and 58.9 ps in the estimate without the rule. Everything below
a tap inherits its hop count, so the error grows by about 14 ps a hop
from the root's end to the east end, and the leaves' latest sinks spread
from 559 to 611 ps at the tree stage but from 547 to 664 ps routed.

2 Cause
=======

The estimate honours the trunk rule's width (0.12 um on M5, 0.16 um on
M6), so it sees about a fifth of the default wire's resistance. The
extraction of the routed trunk gives about the same wire capacitance as
the estimate (18.5 against 17.7 fF on ``clock_trunk_1_out``, 99 um on M6
at 0.16 um) and 1,671 ohm summed over its 19 resistors, which include the
via stacks from M6 down to the five buffers' pins. The estimate has no
via resistance, and this is the likely cause, but the share of the vias
was not measured. Scaling the M5
or M6 values used for clock wires by the global route's factors
(resistance 1.45 and 1.41) moves every arrival by about 9 ps but a hop by
under 0.3 ps, so a layer factor cannot correct it.

3 Fix, not yet made
===================

The balance must see the trunk's routed hop delay. Two ways were
identified and neither has been built or routed:

- rebalance the branches, gate groups and lane taps after global route,
  on its parasitics, by adding pad buffers to the early groups, which
  raises the west groups' insertion by up to about 45 ps at SS;
- shorten the trunk's hops or lower their via resistance, which also
  lowers the latest insertion (664 ps routed against the 600 ps limit on
  flat insertion).

4 Not checked
=============

Only run 69's top (lane model before run 70) was measured, at SS. The
arrivals at global route were not measured, because its routes are not
kept in the database. The split of the extracted resistance between vias
and wire was read from the SPEF's totals only.
