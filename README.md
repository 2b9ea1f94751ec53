# Slope-CTU

Slope-CTU is an eight-lane constant-bit-rate client transport unit. Each lane
takes CPRI option 8 or 16GFC as 64b/66b blocks from its client PCS, packs seven
blocks into a 512-bit cell tagged with the time of day, and sends it over a
credit-based cell fabric. Cells from the far-end unit wait in a shared playout
buffer of 16 SRAM macros and are released to the lane's transmit FIFO when the
time of day reaches the tag plus the lane's playout offset, so every client
sees one fixed end-to-end latency. A per-lane servo measures the path with
probe cells and slews the offset by at most a configured step per update.

The block is built in ASAP7 at 1.125 GHz as two levels: the lane partition
`ctu_lane`, hardened once and placed eight times, and the top `ctu_top`.

![Routed top of run 81 before its ECO: lanes (blue), playout macros (red), the top's cells (green), M7 straps (grey) and the core clock's trunk, branch and pad wires (orange)](runs/ctu_top_route.png)

## Targets and results

The first table below gives each target against the last measured figure
of the design before commit 863e113 (runs 18 to 44, routed and signed off
with the command) and of the RTL before commits 82f3914 and 7e79d80 (the
lane signed off by the command in run 56 at commit 0664b71, the top
detail-routed by `make` from the flow of commit 8d69361 in run 81, read by
the sign-off command before its ECO, and both levels read flat in run 67
on the top of run 65, flow of commit 1a2689b). The second gives the lane
of the RTL before the current mends (run 95) and of the current RTL (run
97); the top of the current RTL has no routed figure yet.

| Target | Limit | Design of bd25d73, routed | RTL before 82f3914 and 7e79d80 | Runs |
|---|---|---|---|---|
| clk_core period, each level | 888 ps | lane +1.6 ps, top -53.6 ps at SS (extracted, sign-off runs) | lane +24.3 ps at SS (extracted, sign-off run); top -55.7 ps at SS extracted before its ECO (run 81; +1.5 ps after the ECO's repair on estimates, its route not finished; run 71 -97.7 ps) | 39, 41, 56, 71, 81 |
| clk_core period, flat | 888 ps | -100.4 ps at SS (time of day into lane 4) | -146.5 ps at SS (top of run 65 without ECO; worst boundary path -28.7 ps) | 44, 67 |
| throughput, `bench_cycles_per_cell` | at most 4.0 | 4.000 | 4.000 | bench `test=workload` |
| lane size | 24,000 cells planned | 19,963 synthesized, 23,536 routed | 19,983 synthesized, 23,461 routed (fill and taps aside) | 18, 54 |
| top own size | 16,000 cells planned | 33,882 synthesized, 51,579 routed | 33,920 synthesized, 51,349 at global route | 41, 71 |
| lane utilization, placed | 58% | 57.67% | 57.89% | 10, 52 |
| lane outline | 2:1, at most 6,600 um2 | 114.480 x 57.240 um | same outline, 6,552.8 um2 (goal passes) | 10, 54 |
| top outline | 2:1, at most 106,000 um2 | 458.784 x 229.230 um | same outline, 105,167 um2 | 11 |
| top channels | at most 12 um | 11.97 um | same floorplan | 11 |
| clk_core insertion, flat | at most 600 ps | 571.0 ps at SS | 669.2 ps at SS, 451.2 ps at FF (top of run 65 without ECO, extracted) | 41, 67 |
| clk_core skew, flat | at most 100 ps | 83.7 ps at SS | 151.8 ps at SS, 149.7 ps at FF, both ends top registers (top of run 65); lane 50.0 ps over its own registers | 54, 67 |
| hold buffers | 8% lane, 10% top | lane 4.99%, top 7.44% | lane 4.73% (boundary 0.67, PCS 0.82, scan 0.34, others 2.90); top 4.67% before its ECO (run 81: macro inputs 0.04, lane boundary 1.56, PCS 0, scan 0.96, others 2.11; the ECO adds 895 hold buffers) | 18, 41, 56, 71, 81 |
| SLVT cells | at most 25% | lane 5.37%, top 2.71% | lane 4.77%, top 2.44% before its ECO | 18, 41, 56, 81 |
| static IR drop | 0.5% lane, 2.5% top, 3% together | lane 0.26%, top 4.69% | lane 0.314%; top 0.81% on VSS, 0.76% on VDD (sign-off command's ir item, make-built route without ECO, run 71; 0.83% in run 81); 1.12% together | 39, 41, 56, 71, 81 |
| clock-pin slew at TT | at most 60 ps | 82.6 ps (top) | lane passes the command's clocks item; the top's clocks item passes before its ECO (54.2 ps, port skew 34.6 ps against 44.4 ps, run 81; run 71 failed on port skew at 103.0 ps) | 41, 54, 71, 81 |
| setup and hold, extracted, both modes | 0 ps | lane shift hold -31.2 ps, top shift output hold -191.9 ps, flat shift hold -259.0 ps at SS | lane met in both modes (setup +24.3 ps, hold +5.4 ps at FF, +13.2 ps at TT, +27.3 ps at SS); top setup -55.7 ps, hold -3.8 / -17.1 / -32.2 ps at SS / TT / FF before its ECO (run 81), and +1.5 ps and +5.0 ps after the ECO's repair on estimates; flat hold -61.0 ps at FF on run 65's top | 39, 41, 56, 67, 81 |

The top's figures rest on the typical-only model of the SRAM macro and are
estimates.

| Target | Limit | Lane of the RTL of 41b4862, run 95 (`SIGNOFF PASS`) | Lane of the current RTL, run 97 (not signed off) |
|---|---|---|---|
| clk_core period | 888 ps | +29.9 ps setup at SS, extracted (sign-off run; worst path `u_tx_period.marks[4]_reg` to `scan_out[0]`) | -85.5 ps at SS on one input path, `tod_time[31]` to `tod_q[31]_reg`, behind the slew round's hold buffers; every other endpoint met, the worst output path +29.7 ps (sign-off run) |
| lane size | 24,000 cells planned | 19,540 synthesized (sign-off figure), 23,320 routed (the SLVT check's count) | 19,913 synthesized (sign-off figure), 23,813 routed (the SLVT check's count) |
| lane utilization, placed | 58% | 58.11% (own floorplan check) | 58.44% (own floorplan check) |
| hold buffers | 8% | 4.86% (own check) | 4.85% (own check) |
| SLVT cells | at most 25% | 4.76% (own check) | 6.29% (own check) |
| static IR drop | 0.5% | 0.232% (VDD), 0.227% (VSS) | not measured: the power and IR items could not run (section Status) |
| clock-pin slew and clocks item | at most 60 ps at TT | 41.0 ps; clocks item passes (16 of 16) | 71.8 ps at `ofs_value[10]_reg`, 14 pins over; clocks item fails (14 of 16) |
| setup and hold, extracted, both modes | 0 ps | met; worst hold +5.3 ps at FF (shift), +6.5 ps at FF (func) | setup as above; hold met, worst +1.7 ps at FF |

## Status

The design is **not signed off**. In the current RTL (the logic of commit
63a54fe, whose comments commit 194e043 corrects, with its benches from
commits fe6c086 to 3414ce5) the transmit output of each
lane places a cell's block 0 by its release step, the time of day between
successive accepted cells less seven `tx_clk` periods for each cell dropped
at the full FIFO, against a reference that follows the mean of the
releases: each block 0 moves it a sixteenth of the way toward its own
release. The spread of single releases and slews of the playout offset
therefore hold no block, while far-end pauses, receive resets, whole-cell
losses and drops at the full FIFO keep their length in whole blocks
(interface specification 5.2 and 6.1). The lane measures the `tx_clk`
period on its own count of the core clock, so a load of the time of day
changes no measure, and a core or transmit reset restarts the measure, so
a change of client rate in a transmit reset never leaves the old period in
use. Configuration reads are dropped at a full response queue only while
`TX_CREDITS` is 0 (interface specification 8).

The lane of this RTL is built by `make` in run 97 (flow of commit
63a54fe): synthesis fits the locked outline (3,216.2 um2 against 3,223.9),
and the detailed route and the ECO's route end with no marker. The
sign-off command read its first final database with 22 items passed; it
failed the slack, electrical and clocks items on what the slew round left
(one input path, `tod_time[31]` to `tod_q[31]_reg`, at -85.5 ps of setup
at SS behind the round's hold buffers, with a 365 ps slew on the last
one's input, and 14 clock pins at up to 71.8 ps at TT), the record item on
those figures, and could not run the power and IR items, because their
workload, `test=basic`, had been merged into another bench run; it is a
run of its own again. A second slew round on that result, followed by the
ECO's steps on its extracted parasitics (stages `6_3_fix` and `6_4_eco`
of commit ab6759b, with `flow/ctu_lane/twins.tcl` to rename the first
round's clock twins), made it worse: after the second round's 494 hold
buffers the ECO read setup -38.8 ps (16 endpoints) and hold -32.6 ps, and
its setup repair stopped on RSZ-0074 when its unbuffering move met a
routed net. The flow is back at the stages of commit 63a54fe, which end at
the first final database above; `twins.tcl` stays in the tree, outside the
build. The lane of the current RTL is therefore not signed off. The last
lane signed off is that of run 95 (RTL of commit 41b4862, before the mends
above).

The top of this RTL has not been laid out, so the design is not signed
off and the top's part of the mends is checked by its bench only. The
top's own RTL is unchanged since commit 41b4862; its last global route
stage (run 96, flow of commit 66bc9f5, on run 95's lane views) ended at
setup -227.3 ps and hold -21.2 ps on its estimate, too far from met to
start the detailed route, which in any case takes longer than a working
session (run 94, on the RTL of commit 7409e9e, was stopped after 4 h 44
min in iteration 11 at 53 markers). The last top with a finished detailed
route is that of run 81 (flow of commit 8d69361, RTL before commit
82f3914), which ended with 4 router markers at the route's iteration cap
and was never signed off. Figures name their run; each run's record in
`runs/` names the commit it ran, and the figures of this README come from
runs 18 to 97 there.

Closed:

- Lane of the RTL of commit 41b4862, before the current mends: `SIGNOFF
  PASS` (run 95), 27 items passed: setup +29.9 ps at SS and hold +5.3 ps
  at FF extracted, clock-pin slew 41.0 ps at TT, IR drop 0.232%.
- Current RTL, by hand on this machine: the lane bench passes its twelve
  runs in 7.4 s (four new runs and cases for cells on time with a spread
  of three core cycles, losses among them, client rate changes, the period
  after resets, loads of the time of day between cells, the long-step lag
  and the period of before a transmit reset); the top bench passes its
  twelve runs, with the new `loopback_latency`, `startup_load` and
  `stale_period`, and each new test fails on the RTL of commit ac37592 or
  on the mutant it was written for. Lane mutants 29 of 30
  and 20 of 20 caught (survivor 15 proved), top mutants 29 of 30 and 20
  of 20 (survivor 17 proved), lane coverage
  649 of 649 lines and 286 of 287 branches, formal proofs 11 of 11 as
  expected. CI passed 13 of 13 on commit e0aa45e (RTL before these mends)
  and on commit e686b7f (current RTL), in 85 minutes.
- The top bench's `test=tod_load` failure on the RTL of commit 41b4862 was the
  bench's: its latest-release model counted a cell from a release older
  than the credit that had already shown the cell before it released, and
  so put that cell's arrival about 5 ns early. A trace of lane 6's
  `lane_tx_out` showed the RTL holding the late cell to the wait of the
  block 0 before it, as interface specification 6.1 says (commit
  254e10d).
- The lane's own checks on run 97 (current RTL): hold tally (4.85%), SLVT
  share (6.29%), floorplan (8 checks), scan shift (three chains of 4,430,
  1,887 and 194 flops) and RTL equivalence register by register against
  the synthesized and final netlists pass. The clock tree, IR share, reset
  and flat timing checks need the top's sign-off run and fail without it.
- Top, on the make-built route of run 71: placement, grid, macros, LVS,
  parasitics, routing (no marker) and IR (0.81% on VSS, 1.12% with the
  lane against 3%) pass.
- Top clocks: on the make-built route of run 81, before its ECO, the
  sign-off command's clocks item passes all 10 items (port skew 34.6 ps
  against 44.4 ps at SS, clock-pin slew within 60 ps at TT), after the
  port register pads of run 73 and the rebalance at global route of run
  75. Run 71 had failed it at 103.0 ps.
- The ECO's abort on the top (run 66) came from path ends read after
  `insert_buffer` had changed the timing graph, and is fixed (commit
  3801858).
- The lane's models carry its derates and read the clock and data slews
  that the top delivers, so that into the lanes the top now agrees with
  flat timing within 2.5 ps, where it was up to 45 ps optimistic for hold
  (run 70, commit 1069b6f).

Open, with what is known of each:

1. Top setup and hold before the ECO: on run 81's route, setup -55.7 ps
   at SS (172 endpoints, `u_playout.phase_reg` into the scheduler) and
   hold -3.8 / -17.1 / -32.2 ps at SS / TT / FF (338 endpoints at FF,
   worst into lane 2's odd macro); run 71 read -97.7 ps and -29.5 ps at
   FF. The ECO's repair reaches +1.5 ps and +5.0 ps on estimates (run
   81). The global route stage's repairs end within their margins on
   their own view, and the fresh estimate after legalization and the
   incremental route loses 53 to 135 ps of setup and 15 to 53 ps of hold
   against it (runs 75, 76, 79 and 80); a setup repair without buffering
   loses more (run 79), and the cause has not been found. Until commit
   04449da the stage's own report read the trunk and lane branches at a
   fifth of their resistance, which made it optimistic: on the same
   estimate as the sign-off extraction, run 75's stage reads setup -96.4
   ps and FF hold -51.3 ps against its report's -43.0 and -12.9 ps (run
   80).
2. Slew: 117 pins over the limit at SS on run 81 before its ECO (worst
   0.421 ns), against 419 in run 71, since the scan enable stage now runs
   before the sign-off items. The ECO's repair leaves none on estimates.
3. Routing: run 81's route stopped at its iteration cap with 4 markers
   (two M2 spacings at SRAM pins, one M6 spacing on the wide trunk wire
   `clock_trunk_2_out`, one M3 short to VSS), where run 71 ended with
   none; the ECO's route was stopped at 32 markers (item 4). Commit
   04449da draws the trunk at the minimum width above M1 (run 80), which
   removes the wide wires.
4. The ECO's route on the top has not finished in any run. Its
   first iteration visits every one of the top's 6,670 worker boxes
   whatever the ECO changed (run 72: 1 h 54 min on four threads, about
   50 min on eight); run 81's ECO routes 3,246 nets, and its first two
   iterations took 80.6 min on eight threads, and it stayed at 32
   markers from iteration 11 to iteration 15, so it was stopped after 2 h
   53 min. The ECO's route has no iteration cap. A rebuild from an
   empty folder does not fit into six hours: the top's detailed route
   alone takes 3 h 34 min on eight threads (run 81).
5. Flat timing of the current design fails (run 67): flat setup and hold
   repeat the top's worst paths, and into the lanes it found misses at FF
   that the old lane model hid (time of day -8.9 ps, egress data -5.2 ps).
   Flat clock insertion (669.2 ps) and skew (151.8 ps) miss their limits
   on run 65's top. Run 78 takes the insertion apart: the tree pads every
   group up to lane 3's `clk_core` pin plus the lane's own 274.6 to 293.5
   ps, lane 3's pin carries a shift match pad of 32 to 38 ps, and routing
   adds 24 to 64 ps; it lists seven changes with estimated gains, of
   which the trunk width (run 80) and the lane mux scan feed from the
   trunk (run 83: latest register 760.3 to 672.6 ps at global route) are
   in the flow. Column 2's clock nets leave their layer range at global
   route (run 82) and make its gate groups up to 80 ps late. The lane's
   outputs still read up to 12.0 ps optimistic in the model (run 70).
6. Hand-off views from the final databases and the clean-checkout `make
   signoff`.
7. The top of the current RTL has to be laid out, repaired and signed off;
   items 1 to 5 describe the top before commit 82f3914. Its last global
   route (run 93, RTL of commit 7409e9e, on run 91's lane views) converged
   with no overflow at setup -92.2 ps and hold -12.9 ps on its estimate,
   and the detailed route from it (run 94) reached 53 markers after 4 h 44
   min, two of its guide-tile iterations having run about an hour each on
   one worker. Its markers lie in the 11.76 um strips between the lane rows
   and the macro row, most beside lane 2's odd macro, where the playout's
   read pipelines, gated egress clocks and the trunk's pads crowd (798
   cells in one 25 um square of the south strip). The flow now caps the
   strips at 70% of their area during global placement (commit 66bc9f5),
   which lowers the worst 25 um strip column from 713 to 581 cells. The
   top's own RTL, unchanged since commit 41b4862, on run 95's lane views
   (RTL before the current mends) reached the end of its global
   route stage with no overflow at setup -227.3 ps and hold -21.2 ps on its
   estimate (run 96), worst from `u_config.response_count[2]_reg` through
   the drop counter's adder to `u_config.rx_drops`, whose two bytes were
   placed 230 um apart. A placement without the cap also read -403.8 ps
   before the repairs, on another configuration path, so the loss against
   run 93 is not the cap's alone, and its cause was not found. The
   detailed route was not started from it. The lane's outline and pins
   are unchanged by the current RTL, so run 97's views can stand in for
   run 95's once the lane is signed off.

The main build's top of run 81 was built from the flow of commit
8d69361. The flow of commit 68fccc0, with the trunk rule at the minimum
width, the balance pads on clock nets (commit 04449da) and the lane muxes'
scan inputs fed from the trunk, rebuilds the top from its tree stage; a
make build of it in another folder has reached the end of its global
route stage (run 83: setup -114.5 ps and hold -23.6 ps on the estimate,
against -96.4 and -51.3 ps for run 81's global route on the same
estimate) and is the next top to be detail-routed. A build of commit
04449da alone (run 80) has reached the same stage.

The history of the design before commit 863e113 (runs 18 to 44) is kept in
the targets table below and in `runs/`. The RTL changed after its freeze
at bd25d73 in commits 863e113 and c1be0b3, each for a report of the first
full pass: the lanes' receive and transmit clock muxes moved into the top
(flat shift hold -259 ps, review finding R14), the last reset stage became
a kept register per region (top setup -53.6 ps), and the eight
time-of-day banks are kept (flat setup -100.4 ps). Both benches pass, the
lane change is proven equivalent with `scan_mode` at 0, and the reset
simulation passes on both levels.

![Routed lane of run 97, current RTL, not signed off: cells coloured by unit (transmit FIFO blue, ingress buffer green, servo yellow, cell transmitter cyan), clock cells red, M5 and M6 straps](runs/ctu_lane_route.png)

| Item | State |
|---|---|
| RTL, both levels | complete; changed after the freeze at bd25d73 for reports of the first full pass (863e113, c1be0b3) and for defects, last in commit 63a54fe, each commit naming its report |
| Benches (`signoff --only lock,design,bench`) | lane 11 of 11 runs, top 12 of 12 runs (by hand on the current RTL); `tb/run_bench.sh` with its probes passes the lane; for the top its twelve runs pass, and it fails its 40 s budget at 47.6 to 64.4 s, by the machine's load (known weaknesses) |
| Mutants | lane 29 of 30 and 20 of 20 (by hand on the current RTL); survivor 15 (`continue_cell`) is proved to change no output (`tests/formal/unpack_continue_mutant`). Top 29 of 30 and 20 of 20 (by hand on the current RTL with the top bench's `stale_period`, which catches control mutant 107, lane 2's `renewed` toggle in `lane_tx_period` inverted, which after a core reset hands the transmit side the period measured before it); survivor 17 (lane 1's odd macro write enable at 1) is covered by the proof `playout_odd_write_mutant` |
| Coverage | lane 100% of lines (649) and 286 of 287 branches, the `else` of a period measure of 8 ns or more in `lane_tx_period` not reached (by hand on the current RTL); top 99.75% of lines and 484 of 486 branches, misses in `top_config` (its state default and the drop counter's top bit) (CI on commit e0aa45e) |
| Murphi models (`make model`) | 6 of 6 expected outcomes |
| Lane, current design | run 97 routed with no marker; the sign-off command read 22 items passed, setup -85.5 ps on one input path and clock-pin slew 71.8 ps at TT (not signed off); a second slew round and ECO made it worse and were taken out of the flow. Last signed off: run 95 (RTL of commit 41b4862), 27 items |
| Top, current design | not laid out on the current lane; global route stage of the top's RTL, unchanged since commit 41b4862, on run 95's lane views (run 96: no overflow, setup -227.3 ps and hold -21.2 ps on its estimate); no detailed route; on the RTL of commit 7409e9e the detailed route was stopped at 53 markers in iteration 11 without a database (run 94); the RTL before commit 82f3914 was detail-routed (runs 71 and 81) |
| `signoff run --early` | passes on the placed lane and on the top's synthesized netlist (CI on commit 1f31f68) |
| Own checks | on run 97 (current RTL): lane hold tally 4.85%, SLVT 6.29%, floorplan (8 checks, 58.44% placed), RTL equivalence (6,556 register pairs against the synthesized and final netlists) and scan shift (chains of 4,430, 1,887 and 194 flops) pass; on run 95 the same checks and clock slew passed; flat timing fails on run 65's top (run 67); the top's checks and those that read both levels need the signed-off top |
| Hand-off views | written only for the design before commit 863e113 |

### Placed outlines

| Level | Die (um) | Utilization when placed | Run |
|---|---|---|---|
| `ctu_lane` | 114.480 x 57.240 (2.000:1), 6,552.8 um2 | 57.89% (cells and taps over the core) | 52 |
| `ctu_top` | 458.784 x 229.230 (2.001:1), 105,167 um2 | 23.59% of the free core, lanes and macros excluded | 11 |

### Known weaknesses

- The sign-off command times a hardened block with one Liberty per corner in
  every mode. With the lane clock muxes in the top the lane's func model
  holds in shift mode too, but this has not yet been checked against flat
  shift timing on the current design.
- The lane's timing model carries no derate (run 44). A clock uncertainty
  on the lanes' `clk_core` pins was tried, and the sign-off command's sdc
  check then read the receive and transmit clocks' setup uncertainty as
  41.7 ps instead of 141.2 ps and failed, so it was not kept.
- The lane's chain inputs count on the top to deliver them no earlier than
  100 ps after the clock (run 56). The top checks this only through the
  lane's model, and its routed top (run 65) has not yet had its ECO.
- The lane has no room to spread its transmit FIFO at global placement: the
  padded cells fill 63.3% of the core against a density target of 0.64, and
  routability-driven placement inflated no cell (run 52).
- The proof for the lane's surviving mutant assumes whole cells up to the
  last two core cycles before a reset. The lane bench cuts a cell the moment
  `core_rst_n` falls, which lies outside that proof, and that case is
  covered by reading the RTL only.
- The top's scan shift runs in Verilator, which has two states, so an
  unknown value on a top chain reads as 0 or 1 there.
- The lane's synthesized area (3,216.2 um2, run 97) is 7.7 um2 below the
  size at which the flow's floorplan would grow the outline past its locked
  limit. The lane is mapped with ABC's default script for that reason; the
  flow's delay script gives 21 ps more slack before placement and 87 um2
  more area (run 95). Further lane logic needs area found elsewhere.
- The output's reference follows the mean of the releases over about 16
  cells, so a cell on time moves the output by a block only where its
  release lies half a block or more after that mean, or, in the cells just
  after the reference restarts, 5/8 of a block or more after the release
  it restarted on (interface specification 6.1). Releases that spread over
  less than 3/8 of a block meet this in any order; a wider random spread
  meets it only while the mean stays near its middle, as in the bench's
  runs. After a step of 2.048 us or more, such as a far-end outage, the
  output holds the next cell as at a start, within two blocks of the
  start's latency and not exactly.
- After a core or transmit reset the lane knows the `tx_clk` period only
  from its first measure, within 80 `tx_clk` cycles, and cells sent
  before then are not held, so a far-end loss or pause in that time does
  not keep its length. A load of the time of day between two accepted
  cells adds the load's step to the later one's release step, modulo 2^16
  sixteenths of a ns, or makes that step long (interface specification
  6.1), so a load during traffic holds that cell by a wrong number of
  slots.
- The lane's slew round (`flow/fix.tcl`) repairs hold while the nets it
  creates have no parasitics, so its 20 ps margin comes from run 90's
  outcome (6 ps left -7.3 ps after the route) and is not derived. In run
  95 it stopped at its buffer limit (474 buffers, RSZ-0060) with +3.9 ps
  against that margin on its estimate, and the extracted route held +5.3
  ps.
- `tb/run_bench.sh top` passes all twelve runs with the release probe,
  but their times add up to 47.6 to 64.4 s, by the machine's load, against
  the script's budget of 40 s,
  so the script fails on time; the sign-off bench, which leaves the probe
  out, passes. The probe takes each cell's release step (`cell_info`) from
  `lane_tx_unpack` as given.
- The lane bench's `stale_period`, and the top bench's test of the same
  name for a core reset on lane 2, place a cell in the one core cycle in
  which the lane's core side knows the new `tx_clk` period and its output
  does not yet, which rests on the lane's own crossing timing (first
  measure ending on `tx_clk` edge 74 after a transmit reset, the output
  taking the period on edge 77) that interface specification 6.1 does not
  fix. A retimed crossing fails the test through its guards, not silently.
- The top bench's `loopback_latency` reaches full `SLEW_STEP` updates by
  delaying every second probe response by five cycles, and its lanes'
  lags reach 31 sixteenths of a ns against a half block of 37.6, so its
  margin is thin. It has no random element, so seeds do not vary it.
- After a core reset the lane's first period mark comes nine `tx_clk`
  cycles after its transmit side leaves reset, because the transmit
  reset, one register behind, loads the mark count with its own start
  value first, so the period is known about 75 cycles after a core reset,
  where the RTL before commit 63a54fe took 67. Interface specification 6.1
  gives 80.
- The top's global route of run 93 ends at setup -92.2 ps on paths from
  `u_clock_reset.east_reset_n_reg` to lane 0's configuration gate and the
  time-of-day registers. The stage's report shows the register's net
  crossing the die after the repairs, with 103.5 ps of wire and a 311 ps
  slew at its far gate, which the ECO's slew and setup repairs are to
  mend; why the incremental route lengthened it was not traced.
- The top bench's `due_pairs` test makes two block 0 readable at one
  `tx_clk` edge by stepping the release phase over eight trials, which is
  worked out for the bench's 212.5 MHz transmit clocks; a change of clock
  or spacing can leave a lane without such an edge, and then the test
  still passes without reaching that case. 153.6 MHz clients are not run
  in that test. The cell after a loss that follows each pair must arrive
  11 `tx_clk` cycles after it to catch a wrong pair stamp; its release
  offset (`PAIR_SECOND`, 13 cycles) was measured in simulation, not
  derived, and a change of fabric or queue timing can move it.
- The `core_reset` test leaves lane 6's `tx_clk` at 4.7206 ns after its
  release-step check. It runs alone today, and a test placed after it in
  the same run would inherit that clock.
- The release-latency check that reads internal signals
  (`tb/ctu_top_release_probe.sv`) runs only under `tb/run_bench.sh`, since
  the sign-off bench may not reach inside the design.
- The ECO's detailed route builds every worker box of the level with all
  its routed nets in its first iteration, and the enable trees that the
  access step releases at gcell edges bring most of its markers (run 68),
  so a small ECO costs about as long as the first route.
- In shift mode the lane's models have no arcs on the outputs behind its
  clock gates (`ing_data` among them), because the views session reads
  the kit's clock gate views, whose clock arc OpenSTA blocks with
  `scan_en` at 1 (run 70). The flat checks read a copy without that
  condition from commit 25217b2.
- Flat timing counts the port budgets of the top's PCS and chain ports
  from a lane register rather than from the clock port, so its figures
  on those paths do not measure the top's budgets (run 67).
- The comments on the lane model in the lane's SDC files describe the
  model before run 70. Every lane stage from the clock tree on hashes the
  SDC, so they wait for its next change.
- In the ECO's shift session `repair_design` works on wire-load estimates
  (`EST-0027`) and changed nothing on five nets it reported (run 40).
- The sign-off command's DRC samples the top's windows (212 of 1,058 in
  run 41), so the top's DRC count is a sample.
- The top's global route puts some clock nets above the leaves on M2 to
  M4 although the clock layers are M5 to M7 (branch 3's level-2 net has
  129 um there, and its leaves arrive about 50 ps late, run 61; in run 75
  two of column 2's nets had 178 and 267 um below M5). With the trunk at
  the minimum width and the balance pads on clock nets (run 80) those two
  stay on M5 to M7, and six nets keep 23 to 46 um below M5. Why the global
  route leaves them there has not been found.
- The sign-off extraction gives the clock trunk's wide-rule wires the
  resistance of the default width (1,143 ohm on the 99 um M6 run of
  `clock_trunk_1_out` in run 69), so the rule's width lowers no
  resistance in sign-off. Since commit 04449da the rule has the default
  width above M1 (run 80). Its M1 factor of five still sets the tree
  stage's placement estimate, which therefore reads the trunk fast (about
  9.4 ps a hop, run 78), and the global route stage rebalances the groups
  on its own estimate. `flow/ctu_top/route.tcl` still takes the rules
  off for that estimate, which no longer changes it, and its comment on
  the ruled hops describes the old rule; both wait for the next change to
  that stage, since its hash would rebuild the global route stages of runs
  80 and 83.
- In run 71's global route stage the hold repair reports 1,802 buffers
  inserted, while the database holds 3,034 new `hold*` cells (all
  BUFx2), 5,521 in all. The stage reports and the hold tally count the
  cells in the database; why the repair's own count is lower has not been
  traced.
- OpenRCX, which the sign-off command and the flow's ECO both use, puts
  each segment's capacitance on its far node, so long unbuffered wires read
  up to twice their distributed delay (run 63). It was not compared with a
  distributed-line or field-solver reference.
- Before commit 25e7f86 the flow's own extraction left every net without
  wire in the timing, so the lane's timing models and the stage reports
  after routing up to run 23 were read without wire parasitics.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level and lane testbenches, macro simulation model |
| `model/` | Murphi models of the credit protocol and playout pipeline, Python reference model |
| `tests/cases/` | vectors generated by `tests/cases/gen_cases.py`, formal proofs in `tests/formal/` (`tests/formal/run.sh` runs each task against its expected outcome, in CI) |
| `doc/` | specification, interface, integration notes, review table (reStructuredText) |
| `constraints/` | SDC per level and mode (`func`, `shift`), in ps and fF |
| `flow/` | Yosys and OpenROAD scripts: shared library, one folder per level |
| `checks/` | own scripts for the targets the sign-off command does not measure |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the machine's OpenROAD, OpenSTA, Yosys (with `read_slang`),
Verilator, Icarus Verilog, SymbiYosys (`sby`, with the abc engine and smtbmc on Z3 and Yices),
KLayout, the ASAP7 platform under `$FLOW_HOME`, and
the sign-off command `signoff`. Only `SIGNOFF PASS` from `signoff` counts as
signed off. `make model` also needs Debian's `rumur`, which is installed by
`apt-get install rumur` and used outside CI.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs the lock, design, bench and mutant checks of `signoff` at both
levels, line and branch coverage, the reference-model self-test, the hold
tally's hand-made case, every formal proof against its expected outcome,
`signoff run --early` on both levels, the lane flow through placement, and
the floorplan and scan check, and the lane bench with its probes. The
tree of commit e0aa45e passed 13 of 13 steps in a fresh clone with an
empty home folder, in 81 minutes on this machine with nothing else
running (94db465: 74 minutes while a top flow shared it). On the current
RTL (commit e686b7f, in a fresh clone with an empty home folder) CI
passed 13 of 13 steps in 85 minutes, while no flow ran beside it; the
bench commits after it (top `stale_period`) were run by hand.
The top's mutant check (30 to 33 min) and coverage (27 to 34 min) take
most of that, so CI misses its aim of 20 minutes.
`make` rebuilds every result from the
committed files, `make lane-final top-final` builds both levels to GDS, and
`make signoff` runs the sign-off command and the own checks after them.
`build/` holds all outputs. A make that is stopped resumes from the last
stage that finished, because each stage's stamp holds the hash of its
inputs and is written only when the stage ends.

## Own checks

`checks/` holds the project's scripts for the targets that `signoff` does not
measure, and `checks/README.rst` gives each one's limit, command, and the bad
input on which it was seen to fail. `make signoff` runs the sign-off command
on the lane and then the top, and then every own check: floorplan and
utilization on the placed levels, flat core clock insertion and skew at SS
and FF, clock-path slew, hold-buffer area by cause, SLVT share, the sum of
the two levels' IR drops, the four-state reset simulation, the scan shift
simulation of every chain, and flat timing of both levels in both modes at
SS, TT and FF. It fails unless every sign-off run says `SIGNOFF PASS` and
every check passes. `make views` writes the hand-off views of both levels.
Each of these steps, and both levels' views, ran on the routed lane (run
18) and top (run 41) of the design before commit 863e113, as separate make
targets; section 4 of
`checks/README.rst` lists their results. `make signoff` as one command from
a clean checkout has not been run.
