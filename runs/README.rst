=========
Run table
=========

Each run that decided something is listed below with the stage it reached
and its figures at the slow corner (SS, 0.63 V, 100 C, 5% OCV). WNS and TNS
are clk_core setup in ``func`` mode, hold is the worst hold slack at the
stage, and area is standard-cell area. Every run used eight threads unless
its record says otherwise. A dash means the stage did not produce the figure.

.. table:: Runs

   ==== ======== ================== ========= ========= ======== ========= ====== =========== ========================
   Run  Level    Stage reached      WNS (ps)  TNS (ps)  Hold     Overflow  DRC    Area (um2)  Record
   ==== ======== ================== ========= ========= ======== ========= ====== =========== ========================
   1    ctu_lane synthesis (sizing) -         -         -        -         -      3,212       r01_lane_sizing.rst
   2    ctu_lane placement          +31.1     0.0       +11.2    -         -      3,670       r02_lane_place.rst
   3    ctu_lane clock tree         +2.6      0.0       +6.0     -         -      4,055       r03_lane_tree.rst
   4    ctu_top  placement          -267.9    -5,940.6  -        -         -      6,414       r04_top_place.rst
   5    ctu_top  placement          -2.2      -3.1      -        -         -      6,425       r04_top_place.rst
   6    ctu_top  placement          -42.1     -230.5    -        -         -      6,696       r06_top_outline.rst
   7    ctu_lane global route       +1.3      0.0       +5.2     0         -      4,005       r07_lane_route.rst
   8    ctu_lane detailed route     -         -         -        0         160    4,005       r07_lane_route.rst
   9    ctu_top  global route       -198.0    -33,380   -115.3   192,050   -      -           r09_top_tree_grt.rst
   10   ctu_lane detailed route     -63.9     -63.9     -0.5     0         0      4,072       r10_lane_pin_budgets.rst
   11   ctu_top  clock tree         +0.1      0.0       +4.0     -         -      7,319       r11_top_pcs_hold.rst
   12   ctu_top  global route       +0.5      0.0       -0.2     40,688    -      7,474       r12_top_grt_m6.rst
   13   ctu_lane global route       -28.9     -78.3     -20.2    0         -      4,059       r13_lane_chain_ends.rst
   14   ctu_lane global route       +5.2      0.0       -2.7     0         -      4,076       r13_lane_chain_ends.rst
   15   ctu_lane detailed route     -         -         -        0         2,230  4,076       r13_lane_chain_ends.rst
   16   ctu_top  global route       -26.1     -123.0    -        7,330     -      6,686       r16_top_macro_row.rst
   17   ctu_top  global route       -26.1     -123.0    -        4,097     -      6,686       r16_top_macro_row.rst
   18   ctu_lane sign-off           -10.7     -15.0     -31.2    0         0      4,076       r18_lane_route_eco.rst
   19   ctu_top  global route       -         -         -        13,433    -      -           r19_top_east_west.rst
   20   ctu_top  global route       -51.5     -149.1    -        10,461    -      -           r19_top_east_west.rst
   21   ctu_top  global route       +0.7      0.0       -        5,204     -      -           r19_top_east_west.rst
   22   ctu_top  global route       -0.3      -0.3      -        2,876     -      6,656       r19_top_east_west.rst
   23   ctu_top  clock tree         +0.5      0.0       +4.7     -         -      7,540       r23_top_flow.rst
   24   ctu_top  global route       -6.6      -7.7      -        77,325    -      -           r19_top_east_west.rst
   25   ctu_top  global route       +1.2      0.0       -        4,798     -      -           r19_top_east_west.rst
   26   ctu_top  clock tree         +0.1      0.0       +5.0     -         -      7,449       r23_top_flow.rst
   27   ctu_top  global route       +2.6      0.0       -        2,715     -      6,657       r19_top_east_west.rst
   28   ctu_top  global route       -26.1     -30.6     -        5,706     -      -           r19_top_east_west.rst
   29   ctu_top  global route       -         -         -        1,092     -      -           r29_top_global_route.rst
   30   ctu_top  global route       -         -         -        170       -      -           r29_top_global_route.rst
   31   ctu_lane global route       +11.6     0.0       -15.6    0         -      -           r31_lane_margins.rst
   32   ctu_lane detailed route     -15.5     -15.5     -7.8     0         0      4,112       r31_lane_margins.rst
   33   ctu_top  global route       -94.6     -654.2    -39.3    0         -      7,845       r29_top_global_route.rst
   34   ctu_top  global route       -94.8     -1,562.8  -49.5    -         -      -           r29_top_global_route.rst
   35   ctu_top  global route       -13.1     -19.2     -34.3    0         -      7,871       r29_top_global_route.rst
   36   ctu_top  global route       -7.8      -8.0      -11.4    -         -      -           r29_top_global_route.rst
   37   ctu_top  global route       +12.8     0.0       +10.0    0         -      7,881       r29_top_global_route.rst
   38   ctu_lane ECO (func)         +0.8      0.0       -2.0     -         0      -           r38_lane_eco.rst
   39   ctu_lane sign-off           +1.6      0.0       -31.2    0         0      4,076       r39_lane_fifo_words.rst
   40   ctu_lane sign-off (ECO)     +0.8      0.0       -27.8    0         0      4,088       r40_lane_eco_modes.rst
   41   ctu_top  sign-off           -53.6     -2,342    -191.9   0         76     7,881       r41_top_route.rst
   42   ctu_top  global route       +6.2      0.0       +8.7     0         -      7,780       r42_top_trunk_rule.rst
   43   ctu_top  global route       -         -         -        0         -      -           r43_top_grid.rst
   44   both     flat timing        -100.4    -3,201.8  -6.7     -         -      -           r44_flat_boundary.rst
   45   ctu_lane sign-off (ECO)     -23.7     -23.7     +3.2     -         77     4,088       r45_eco_stage.rst
   45   ctu_top  ECO repair         +7.7      -         +5.0     -         -      -           r45_eco_stage.rst
   46   ctu_lane detailed route     -         -         -        0         12,952 4,076       r46_route_time.rst
   47   ctu_lane global route       +13.7     0.0       -7.2     0         -      4,094       r47_lane_trees.rst
   48   ctu_top  clock tree         +0.8      0.0       +4.4     -         -      7,489       r48_top_clocking.rst
   49   ctu_lane detailed route     +13.7     0.0       -7.2     0         60     4,094       r49_lane_build.rst
   50   ctu_top  global route       -25.9     -25.9     +5.0     0         -      7,461       r50_top_build.rst
   51   ctu_top  global route       -         -         -        1,013     -      -           r51_top_congestion.rst
   52   ctu_lane detailed route     +22.4     0.0       -5.8     0         0      4,085       r52_lane_clock_piles.rst
   53   ctu_top  global route       -0.0      -0.0      +3.9     0         -      7,370       r53_top_clock_layers.rst
   54   ctu_lane sign-off (ECO)     -36.6     -36.6     +5.7     0         0      4,087       r54_lane_signoff.rst
   55   ctu_top  global route       -37.5     -439.9    -17.9    0         -      7,644       r55_top_grt_routed_lane.rst
   56   ctu_lane sign-off (ECO)     +24.3     0.0       +5.4     0         0      4,090       r56_lane_chain_budget.rst
   57   ctu_top  global route       -33.7     -324.4    -13.6    0         -      7,827       r57_top_place_routed_lane.rst
   57   ctu_top  detailed route     -         -         -        0         2      -           r57_top_place_routed_lane.rst
   58   ctu_lane ECO route (fixed)  -         -         -        -         15     -           r58_eco_route_fixed.rst
   59   ctu_top  sign-off items     -146.5    -         -61.0    -         2      7,827       r59_top_scratch_signoff.rst
   60   ctu_top  sign-off items     -         -         -        -         2      7,827       r60_top_lane_cover.rst
   61   ctu_top  global route       -119.5    -7,160.8  -77.4    0         -      7,883       r61_clock_branches.rst
   62   ctu_top  scan enable stage  -         -         -        -         -      -           r62_top_scan_enable.rst
   63   ctu_top  global route       -11.1     -         -        -         -      -           r63_grt_rc.rst
   64   ctu_top  global route       -43.4     -1,188.0  -15.9    0         -      7,915       r64_top_next_flow.rst
   65   ctu_top  sign-off items     -146.5    -22,310   -61.0    0         2      7,827       r65_top_make_route.rst
   66   ctu_top  ECO repair (func)  -63.5     -165.9    -29.8    -         -      -           r66_top_eco_func.rst
   67   both     flat timing        -146.5    -22,338.1 -61.0    -         -      -           r67_flat_current.rst
   68   ctu_lane ECO route          +22.0     -         +5.0     -         0      -           r68_eco_route.rst
   69   ctu_top  sign-off items     -82.9     -4,475    -36.0    0         1      7,915       r69_top_make_next.rst
   70   both     lane model         -         -         -        -         -      -           r70_lane_model.rst
   71   ctu_top  sign-off items     -97.7     -4,378    -29.5    0         0      8,051       r71_top_make_model70.rst
   72   ctu_top  ECO route          -         -         -        -         -      -           r72_top_eco_route.rst
   73   ctu_top  clock tree         -0.6      -0.7      +3.5     -         -      7,373       r73_top_port_skew.rst
   74   ctu_top  clock arrivals     -         -         -        -         -      -           r74_top_trunk_estimate.rst
   75   ctu_top  global route       -43.0     -322.5    -12.9    0         -      7,944       r75_top_grt_rebalance.rst
   76   ctu_top  global route       -127.9    -         +9.9     0         -      -           r76_top_grt_repair_view.rst
   77   ctu_top  global route       -34.6     -         -        0         -      -           r77_top_grt_no_buffering.rst
   78   ctu_top  clock tree         +0.3      0.0       +1.6     -         -      7,373       r78_top_clock_insertion.rst
   79   ctu_top  global route       -93.5     -437.7    -11.7    0         -      7,938       r79_top_grt_rebalance_no_buffering.rst
   80   ctu_top  global route       -80.1     -1,777    -59.8    0         -      7,983       r80_top_trunk_rule_width.rst
   81   ctu_top  sign-off items     -55.7     -4,929    -32.2    0         5      7,955       r81_top_make_route_8d69361.rst
   82   ctu_top  clock net layers   -         -         -        0         -      -           r82_top_clock_net_layers.rst
   83   ctu_top  global route       -114.5    -1,054    -23.6    0         -      8,015       r83_top_lane_mux_scan_feed.rst
   84   ctu_lane sign-off           +53.9     0.0       +4.3     0         0      4,021       r84_lane_make_7e79d80.rst
   85   ctu_top  clock tree         +0.2      0.0       -0.0     -         -      7,369       r85_top_make_7e79d80.rst
   86   ctu_top  global route       -         -         -        502       -      -           r86_top_grt_current.rst
   87   ctu_top  global route       -54.0     -413.1    -20.9    0         -      8,195       r87_top_grt_lane_blockages.rst
   88   ctu_top  detailed route     -         -         -        0         117    -           r88_top_drt_lane_blockages.rst
   89   ctu_lane sign-off           +20.8     0.0       +0.5     0         0      4,088       r89_lane_make_flags.rst
   90   ctu_lane sign-off           +5.2      0.0       -7.3     0         0      4,090       r90_lane_slew_round.rst
   91   ctu_lane sign-off           +7.8      0.0       +0.9     0         0      4,125       r90_lane_slew_round.rst
   92   ctu_top  global route       -67.8     -1,444    -16.1    0         -      8,305       r92_top_grt_flags.rst
   93   ctu_top  global route       -92.2     -1,175    -12.9    0         -      8,329       r92_top_grt_flags.rst
   95   ctu_lane sign-off           +29.9     0.0       +5.3     0         0      4,108       r95_lane_release_step.rst
   96   ctu_top  global route       -227.3    -4,007    -21.2    0         -      8,634       r96_top_strip_cap.rst
   97   ctu_lane sign-off           -85.5     -85.5     +1.7     0         0      4,137       r97_lane_reference.rst
   ==== ======== ================== ========= ========= ======== ========= ====== =========== ========================

Run 8 was stopped in the sixth iteration of detailed routing; its DRC
column is the router's marker count there, not a sign-off DRC figure. Runs
7, 8 and 10 report the worst of SS and FF. Run 10's timing is from global
route. Its detailed route ended with no router marker, but its database was
lost when the fill step that followed failed, so its DRC column too is the
router's count. Run 11's figures are after the tree and func repair, and
run 12's timing after the tree's shift repair, with placement parasitics;
run 12's overflow is from a diagnostic route of three congestion iterations.
Run 13's figures are from global route before repair; its incremental route
after repair stopped with congestion. Run 14 is run 13's global-route stage
with a full route after repair, and run 15 its detailed route, stopped in
the fourth iteration (router markers in the DRC column). Runs 16 and 17
are diagnostic global routes of three congestion iterations on the placed
top, with the lane's use of the layers estimated, and their timing is at
placement. Run 18's figures are from the sign-off command on the routed
lane (extracted, worst of SS, TT and FF in both modes), and its DRC column
is the command's count. Runs 19 to 22, 24, 25, 27 and 28 are diagnostic
global routes on the routed lane's abstract, timed at placement.

Runs 29 and 30 are diagnostic routes like run 27, with other layer
reserves. Run 31 reports the lane's global route after repair, and run 32 its
routed lane on extracted parasitics (its area at global route), with the
router's marker count in the DRC column. Run 33's figures are after its repair at
global route, run 34's after its last full route, run 35's on its
incremental guides after the second repair, run 36's on a full route with
critical nets first and resistance-aware layers (its other probe, without
them, read -230.1 ps), and run 37's after the second repair on such a
route; runs 34 and 36 were probes in a scratch folder. Run 38 is the
lane's functional ECO on run 18's routed database in a scratch folder, on
four threads, timed on extracted parasitics, with the router's marker count
in the DRC column.

Run 39 is the sign-off command's run on run 18's routed lane with the
transmit FIFO words' new bound, and run 40 the command's run on run 18's
lane after the ECO in both modes, in a scratch folder on four threads. Run
41 is run 37's global route routed again for sixteen iterations, with its
supply shapes cleared off the lanes' pin edges, through the final stage,
GDS and the command's run: its hold column is shift-mode output hold on the
PCS transmit outputs, which the command times with the lane's func model
(func hold is -6.7 ps), and its DRC column counts the markers in rules that
stock blocks do not break, on 212 of 1,058 windows. Run 42 is a new top
from its floorplan with the trunk at a legal width, to the second repair at
global route, in a scratch folder on two threads.

Run 43 is run 42's databases with the power grid rebuilt by ``grid.tcl``,
measured for static drop with the project's own script and globally routed
on three threads in a scratch folder; its timing was not read. Run 44 reads
runs 18 and 41 flat and per level, boundary path by boundary path; its WNS
and TNS are flat func setup at SS and its hold column flat func hold at FF.
Run 45 is the new ECO stage on run 18's routed lane in a scratch folder on
four threads, with its wires held as special nets during the ECO's route;
its DRC column counts the 77 routing rule misses that the sign-off command
found between new and held wires, and its top row is the repair sessions'
estimates on run 41's top, not routed. Run 46 is iteration 0 of the lane's
first detailed route again, with the router's marker count. Run 47 is the lane of commit c1be0b3 (clock muxes in the top, balanced
trees) through the clock stages and global route, in a scratch folder on
four threads, with its figures after the repair at global route; at the
clock stage func setup was -15.2 ps on the ``scan_in[0]`` hop. Run 48 is
the top of the same RTL (lane clock muxes and region reset copies) from
synthesis to its clock stages, in a scratch folder on four threads with run
18's lane views, on placement parasitics. Runs 49 and 50 are the lane and
the top of commits a043723 and 69f074c built by ``make`` in a clone with its
own build folder. Run 49's timing is at global route and its DRC column the
router's markers in its tenth iteration, still running; run 50's timing is
after its clock stages, and its global route, run by hand on the lane's
tree-stage views, reached no overflow only after 184 congestion iterations
(81 minutes) with the trunk rule taken off three lane branches. Run 51 is
a set of three-iteration global routes on copies of run 50's top, one
change at a time; its overflow column is the baseline probe's. Run 52 is the lane
of commit 8ccaac1 (clock cell piles set out) built by ``make`` to its
detailed route in a clone with its own build folder; its timing is at
global route and its DRC column the router's markers at the end (none,
after six iterations). Run 53 is the top's clock stages rebuilt from run
50's placement with shared pads, on four threads in a clone, and global
routes of 50 iterations on copies of it; its timing is after the clock
stages and its overflow column that of the route with clock nets on M5 to
M7 on lanes closed on M3 and M4. Run 54 is run 52's lane taken through its ECO,
final stage, views and the sign-off command by ``make`` in the
repository's build folder; its figures are the sign-off command's. Run 55
is the top of commit fdc5b4a, clocked by ``make`` in the repository's build
folder, globally routed and repaired on the routed lane's abstract of run 52
on four threads in a scratch folder; its global route needed 65 extra
iterations (86 minutes) and took the trunk rule off lane 2's branch. Run
56 is the lane of commit 0664b71 (chain inputs no earlier than 100 ps after
the clock) built by ``make`` in the repository's build folder through its
views and signed off by the command (``SIGNOFF PASS``). Run 57 is the top
of commit 3ac5a82 (placed on the routed lane's obstructions at a density of
0.45) built by ``make`` on four threads from its floorplan through its
global route and repair on run 56's final lane views; its global route
converged in 43 iterations (48 minutes) with every ruled net kept. Its
detailed route ran on a copy of that database in a scratch folder on eight
threads, and its DRC column is the router's marker count after the
stage's last iteration. Run 58
is run 56's lane taken through the ECO stage in a scratch folder on four
threads, with the route session's kept nets written as fixed wiring; its
DRC column is the router's marker count when it was stopped after 90
minutes. Run 59 is run 57's scratch detailed route taken through the
straps stage, the GDS export and some of the sign-off command's items,
without an ECO. Run 60 is the same database with the top's supply shapes taken
off the lanes and the lane master read from the final abstract (the
straps stage of ``flow/ctu_top/lane_cover.tcl``), its GDS, and five of
the command's items, on four threads. Run 61 is a changed balance in the top's tree stage, run
from run 57's placement through the clock stages on four threads in a
scratch folder and then, in run 64's flow, through global route and
repair; its figures are those of the global route, on the scaled
estimate, and the change was not kept. Run 62 is the scan enable stage on run 60's database in a scratch
folder on three threads, before any route of its new nets. Run 63 compares the global-route estimate of run 57
with the extraction of run 60's route on the 300 worst paths, on two
threads; its WNS is the worst path's estimate on the kit's values (the
extraction reads -146.5 ps). Run 64 is the top with its record's flow changes (commit dbc14bc) from
its floorplan through global route and repair in a clone on three
threads, with its timing on the scaled estimate. Run 65 is run 57's top detail-routed by
``make`` in the repository's build folder, through the straps and scan
enable stages, and eleven of the command's items on the straps stage's
database, without an ECO; its TNS is the command's total over the 526
missing endpoints. Run 66 is the ECO's extract and func steps by hand on run
65's route after the scan enable stage, on four threads in the
repository's build folder; its figures are the func step's after repair,
on estimates for the new nets, before the session aborted.

Run 67 reads the lane of run 56 and the top of run 65 flat, on one thread,
and compares each boundary path with the levels' own runs; its WNS and TNS
are flat func setup at SS and its hold column flat hold at FF. Run 68 is
the lane's ECO route with the untouched nets held, on four threads in a
scratch folder, timed by the flow's report session; it was not kept. Run
69 is the first make build of the current top flow on run 56's lane,
through global route on four threads and detailed route on eight; its
figures are the sign-off command's on the straps stage's database, with
the router's marker count in the DRC column and the area at global route.
Run 70 writes the lane's models with derated checks over slew from run
56's lane and times run 67's boundary paths on them.
Run 71 is the make build of the top flow of commit f1f0b78 on run 56's
lane with run 70's models, through global route on four threads and
detailed route on eight; its figures are the sign-off command's on the
straps stage's database, with the router's marker count in the DRC column
and the area at global route.
Run 72 is the route step of run 69's ECO again, with a variant that
releases no net and one that holds the untouched nets, on four threads in
a scratch folder; none of them was run to its end.
Run 73 is the top's three tree stages with the port registers padded, on
the placement of the build of run 71 in a scratch folder, on three threads,
with placement parasitics.
Run 74 compares the core clock's arrivals on run 69's top at the tree
stage, on the placement estimate, with those on its routed database and
the sign-off command's SS extraction.
Run 75 is the global route stage with the clock rebalance, on run 73's
tree built from run 71's placement in a scratch folder, on three threads;
it was not detail-routed.
Run 76 is run 71's global route stage again with fresh estimates
between its repairs and a second repair pass, on three threads in a
scratch folder; its figures are after the second pass.
Run 77 is the global route stage on run 73's tree with the setup repair
not buffering, on four threads in a scratch folder; its WNS is the fresh
estimate after the setup repair.
Run 78 takes the core clock's arrivals apart on the tree and global route
stages of the make build at commit 8d69361 and on run 71's route with its
SS extraction, in sessions of one thread. Its row is a trial tree stage
(the lane muxes fed from the trunk) on that build's placement, in a clone
on one thread, with placement parasitics. Its global route stage ran on
two threads and was stopped after the rebalance. The change was not kept.
Run 79 is the global route stage of the make build of commit 8d69361
with the setup repair not buffering, by make on four threads in a clone
with that one change; the change was not kept.
Run 80 is the tree and global route stages of commit 04449da by make on
four threads in a clone, from the placement of the make build of 8d69361;
its figures are on the global-route estimate, whose rules now carry no
width above M1, and its hold is the worst at FF.
Run 81 is the make-built route of commit 8d69361 with the sign-off
items on its scan stage, before its ECO; its hold is the worst at FF.
Run 82 reads the guides of two clock nets after a full global route of
run 80's tree in a scratch session on two threads, and at the end of the
global route stages of runs 80 and 81.
Run 83 is the tree and global route stages of commit 68fccc0 by make on
four threads in a clone, from the placement of the make build of 8d69361.
Runs 84 and 85 are the make build of commit 90f4bb3 from an empty folder;
run 84's hold is the worst of both modes at FF.
Run 86 is the global route stage of run 85's top, which did not converge
by make on eight threads or by hand on four in a scratch folder; its
overflow column is that of a diagnostic route of three congestion
iterations on four threads, and no timing was read.
Run 87 is the global route stage of run 85's top with the lanes' M6 as
routing blockages, by make on eight threads; its first run stopped in the
setup repair on a router error, and the figures are those of its second
run, with the repairs outside the stage's incremental route.
Run 88 is the detailed route of run 87's top by make on eight threads,
stopped by the end of a session at the start of its eighth iteration; its
DRC column is the router's marker count after the seventh.
Run 89 is the lane of the flagged holds by make, through its ECO and
sign-off run; its record also gives the synthesized areas of a version that
did not fit the lane's outline. Runs 90 and 91 add a slew round after run
89's ECO, by make on six threads, with hold repaired to 6 ps and to 20 ps;
their figures are those of the sign-off command. Run 92 is the top's global
route stage on the lane views of run 89, by make on eight threads, and run
93 the same stage on run 91's lane views. Run 94, the detailed route of
run 93's top, was stopped and has no row. Run 95 is the lane of the
release-step output by make to GDS, with its slew round, and its figures
are those of the sign-off command. Run 96 is the top's global route stage
of that RTL on run 95's lane views, with the strips capped at placement.
Run 97 is the lane of the reference-following output by make to GDS, and
its row gives the sign-off command's figures on its final database; a
second slew round and ECO tried after it made timing worse and were taken
out of the flow again.

The top's area counts its own cells only; the eight lanes and sixteen macros
are placed as blocks.

``signoff.csv`` holds the main figures of the last recorded run of each
level. The sign-off command writes it (``signoff run ... --record``), and
its record check compares later runs with it. The lane's row comes from
run 95.
