# Newlyn-FDEQ

Newlyn-FDEQ is one slice of the frequency-domain 2x2 MIMO equalizer of a long-haul coherent DSP, implemented from
RTL to GDS in ASAP7 at 1.0625 GHz, with 1.125 GHz and 1.2 GHz speed grades from the same layouts. A slice owns 512 frequency
bins. It multiplies every bin of the two input polarizations by its 2x2 matrix of complex taps, and adapts the taps
from the error spectrum that the transform block returns three blocks later. It is built in two levels: the
sub-filter partition `fdeq_subfilter`, hardened once and placed four times, and the top `fdeq_slice` with the
ingress, history ring, error ingress, combiner and APB control. Twelve `fakeram_256x64` SRAMs hold the taps (eight)
and the history (four).

![fdeq_slice layout: four partitions around the spine](runs/fdeq_slice.png)

## Status

Release 1.8 is tree `b8f4252` (run r25). It corrects the estimate of the partition's wires at the cause of release
1.7's miss of the path correlation and lays both levels out again at 833 ps, with release 1.7's function, grades,
levels, clocks, modes, pins, outlines, macros and grid (Plan, Layer RC: release 1.8). One layout per level is signed
off at 941, 888 and 833 ps as a speed bin, under the names `fdeq_subfilter`, `fdeq_subfilter_1125`,
`fdeq_subfilter_1200`, `fdeq_slice`, `fdeq_slice_1125` and `fdeq_slice_1200`. Release 1.7 is tree `753b90b` (run
r23), 1.6 tree `99f94ee` (run r22), 1.5 tree `57db211` (run r21), 1.4 tree `0cdef4c` (run r20), 1.3 tree `e02ca91`
(run r19), 1.2 tree `e417116` (run r18), 1.1 tree `29f935e` (run r15) and 1.0 tree `f83d0cb` (run r11). Releases are
named by their trees; the repository holds no tags.

After release 1.8 the drain trials were added (Test plan, Drain trials; run r26, tree `c7c0f1d`), in a bench of
their own, `tests/fdeq_drain_tb.sv`, since the slice's bench is fixed by the specification. Each trial places a tap
access or a `STATUS` read on the edge that serves it, a chosen number of edges after the last word of a COPY block,
complete or interrupted, and checks the outcome of that one edge, where the slice's bench allows the outcome of any
edge that a transfer spans. Two one-line faults in the core control that passed every earlier test, the interrupt
drain constant declared two bits wide and the write-busy term with AND for OR, now fail `make check-drain`, which
CI runs and the release verdict reads (key `drain`), and both stand as sign-off faults (`drain_interrupt_narrow`,
`write_busy_and`). The RTL, constraints and layout scripts did not change, so release 1.8's layouts and figures
stand. Release run r25 had no drain trials, and the trials have not been run on the netlists.

Run r25 built tree `b8f4252` from a clean checkout with an empty build folder and an empty home by `make release`,
in 79 minutes. All six levels passed sign-off with the release bars, and the release's verdict passed
with one listed check, M7 at the top (`rc_m7`). Run r24 (tree `7f2fb47`) had failed that verdict on the hand-off
check: the top's timing model read the APB ports 2.3 to 4.8 ps off its layout against the 2 ps allowed. It had two
causes. The tree builder had left the APB request gate on the `pclk` port's own net; the tree step now moves such a
gate onto the input of the nearest leaf buffer (`7d1b510`). And every APB port net ran 21 to 48 um of wire from its
pin on the south edge to its first cell, which a timing model, with one lumped capacitance a pin, cannot price as
the layout's driver sees it; the tree step now moves that first cell beside its pin (`db16cee`, Flow, Clock tree).
In r25 the model agrees with the layout within 0.61 ps at every interface, grade and corner.

Release 1.7 was not complete: its routed partition missed the path figure of the layer RC correlation, four of the
100 worst setup paths at 5.13 to 5.18% over extraction against 5%. Release 1.8 holds both correlation figures on its
release run: every layer of the routed partition within 4.2% and the 100 worst setup paths of each grade within
3.80%.

Release 1.8 changes these things against 1.7:

- The partition's global routing chooses layers by each net's slack, as the detailed router does. Stage by stage,
  release 1.7's miss lay in one net's wire delay, from the reset's OR gate to nine clock gates' SE pins, which global
  routing had laid on M3 and M4 and the detailed router on M5 and M6 (RC correlation, Release 1.8). The layer values
  of M2 to M6 are fitted again to that routing, and M7's value is its extracted capacitance per micron of routed wire
  on the tops of r20, r22 and r23.
- The layer RC check chooses the 100 worst paths under each grade's constraints and holds the worst of the three,
  and gives the layers and the paths verdicts of their own. `make rc-breakdown` and `make rc-breakdown-top` take the
  estimate apart by stage and by layer.
- The error registers' clock buffers are chosen in rounds with every group in place, with feeds of x4 and up
  (BUFx12f to BUFx4) beside the group or the source's driver, and a stage at the end of the top's routing confirms
  or resizes them on the extracted layout, timed flat, before the final stage (Flow, Routing and views). Both the
  tree step and that stage refuse a cell that is not one of the platform's clock buffers, and the clock-cell check
  also runs on the tree step's database.
- `make release` runs every step and ends with a verdict that fails on an own check that failed and is not in
  `signoff/pending`, on any own check without a verdict, and on a listed figure worse than its row.
- The tree step moves a clock gate that the tree builder leaves on a clock port's own net onto a leaf of the tree,
  and the first cell on each APB port's net, `pclk`'s root buffer included, beside its pin.
- Flat timing holds every hold line to 5 ps, as the targets below state, and CI's early sign-off of the top runs on
  its placed DEF with the partition's views of the same build.
- Both levels keep release 1.3's pins exactly (`rebuilt`), so a chip takes release 1.8 in 1.7's place. The chains
  were stitched anew, so a tester's patterns of 1.7 must be made again.

In r25 all six levels went through sign-off with the release bars and ended in SIGNOFF PASS with nothing of
sign-off's pending, and the release's verdict passed. The table gives r25's figures beside r24's. r25's partition
equals r24's (final DEF sha256 `8d09e594e16973605856...`); its top is new. `runs/` holds the run table, the records
and sign-off's recorded figures in `signoff.csv`, which were recorded on the working build whose final DEFs equal
r25's.

| Target | Limit | 941 ps, r25 (r24) | 888 ps, r25 (r24) | 833 ps, r25 (r24) |
|---|---|---|---|---|
| Stream power at TT (goal) | 91.1 mW at 941 ps, 94.8 mW at 888 ps, none at 833 ps | 90.18 mW (90.16) | 93.72 mW (93.70) | 97.86 mW (97.84) |
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | partition +63.6 (+63.6) ps, top +119.1 (+115.8) ps | partition +45.1 (+45.1) ps, top +66.1 (+62.8) ps | partition +25.8 (+25.8) ps, top +11.1 (+7.8) ps |
| Hold at FF (and SS), 8 ps uncertainty | slack >= 0 | partition +10.0 (+10.0) ps, top +7.2 (+6.4) ps | the same | the same |
| Flat timing across both levels, func and shift, SS and FF | setup >= 0, hold at least 5 ps | setup +106.5 (+94.0) ps, hold +7.3 (+6.4) ps | setup +71.1 (+67.5) ps, hold +7.3 (+6.4) ps | setup +16.1 (+13.1) ps, hold +7.3 (+6.4) ps |
| Flat hold at the error input registers, FF, with no hold buffer on the path | at least 5 ps | +7.3 ps (+8.0) | +7.3 ps (+8.0) | +7.3 ps (+8.0) |
| Error registers' lead over the top's mean at SS, sign-off's port skew | at least 5 ps inside 5% of the period | 34.0 ps of 47.1 | 34.0 ps of 44.4 | 34.0 ps of 41.6 (33.8) |
| Error registers' clock cells | x4 and up | x4 and up at the tree step and in the final layout | the same layout | the same layout |
| Worst crossing of the partition boundary, flat, setup at SS | | | | +25.8 ps, top's side 590.9 ps (+36.9, 582.6 ps) |
| Throughput | 256 cycles a block | 256 | 256 | 256 |
| Error pins to tap written | at most 8 cycles | 5 cycles (`make check-latency`) | 5 cycles | 5 cycles (4.17 ns) |
| SLVT share | at most 35% a level | partition 20.8% (20.8%), top 8.0% (7.6%) | the same layout | the same layout |
| Static IR drop, each level's share, at SS / TT / FF | 1.0% a level | top 0.61 / 0.59 / 0.60%, partition 0.67 / 0.66 / 0.72% (r24: top 0.58 / 0.55 / 0.55%, partition the same) | top 0.64 / 0.62 / 0.63%, partition 0.71 / 0.71 / 0.76% (top 0.60 / 0.58 / 0.58%) | top 0.67 / 0.65 / 0.67%, partition 0.76 / 0.75 / 0.81% (top 0.64 / 0.61 / 0.62%) |
| Static IR drop, both levels added, worst corner | 2% per rail | VSS 1.31% at FF (1.27%) | VSS 1.39% at FF (1.35%) | VSS 1.48% at FF (1.43%) |
| Workload power of the stream, SS / TT / FF | | 85.57 / 90.18 / 99.20 mW a slice (85.54 / 90.16 / 99.17) | 88.78 / 93.72 / 103.28 mW (88.76 / 93.70 / 103.26) | 92.56 / 97.86 / 108.08 mW (92.54 / 97.84 / 108.05) |
| Partition outline (locked goal) | at most 5,153 um2 | 100.44 x 51.30 um = 5,152.6 um2 | the same | the same |
| Top outline (locked goal) | at most 32,515 um2 | 212.76 x 152.82 um = 32,514.0 um2 | the same | the same |
| Pins and abstracts against release 1.3 | equal | both levels' abstracts byte for byte (`rebuilt`) | the same | the same |
| Global-route overflow | none | 0 at both levels in the router's final congestion report; its last congestion pass ends one gcell edge one track over at each level (r24 read as partition 0, top 1 edge) | the same layout | the same layout |
| Spare groups, logic within 25 um of a whole group | every cell | 12 and 26 groups, worst cell 22.2 um and 23.1 um (the same) (`make check-spares`) | the same layout | the same layout |
| Layer RC against OpenRCX, routed partition | 10% per layer | worst +4.2% (M6), total +0.7% (the same layout as r24) | | the layout closed at 833 ps |
| 100 worst setup paths of each grade, estimate against OpenRCX, edge by edge | 5% | +3.80% (+3.80%) | +3.80% (+3.80%) | +2.90% (+2.90%) |
| M7 against OpenRCX, routed top | 10% | | | -19.2%, missed and listed (r24: -18.9%) |
| Stage margins, 100 worst endpoints | cover the loss to routing | | | 198 / 186 / 156 / 30 / 3 ps from synthesis to global route (198 / 186 / 156 / 30 / 3) (`make stage-margins`) |
| Mutants caught, all and control (bars 85% and 70%) | | partition 90.0% and 70.0%, top 96.7% and 95.0% (the same) | the same RTL | the same RTL |
| Hand-off timing against sign-off (`make check-handoff`) | 1 ps; model 2 ps | 161 of 161 items pass in r25, the top's model within 0.61 ps of its layout (r24: 143 of 161, 18 failed on the top's model at the APB ports) | | |
| Hold buffers, partition / top | | 1,012 / 867 (1,012 / 724) | the same layout | the same layout |
| Cells | about 97,000 placed | 44,980 placed, 962 of them spares, none used; see Size | | |

The static drop of each level is the worse of its two rails. The worst nodes at FF are a clock leaf buffer in the
partition's south-west corner, `clkbuf_leaf_0__01389_` at (16.9, 14.6) um, and at the top a clock leaf buffer at
the spine's west end, `clkbuf_leaf_8_clk` at (7.3, 96.4) um, both as in r24. At 833 ps the drop at FF is 0.81% in
the partition and 0.67% at the top, against the plan's 0.75% and 0.86%. The top's worst hold at FF, +7.2 ps, is an
error data input (`err_in_data[36]` into `u_err_ingress.north_data_q[36]`), whose path takes no hold buffer; its
worst setup at 833 ps, +11.1 ps, is the error input's valid bit.

### Power

Sign-off's power of the stream window at TT by class (`make power-breakdown`), for the whole slice with its four
partitions, and the project's own figures on windows of other bench runs (`make window-power`), in mW:

| Class | 941 ps, r24 | 941 ps, r25 | 888 ps, r24 | 888 ps, r25 | 833 ps, r24 | 833 ps, r25 |
|---|---|---|---|---|---|---|
| Memory clock pins | 28.41 | 28.41 | 30.11 | 30.11 | 32.09 | 32.09 |
| Memory access and leakage | 1.73 | 1.74 | 1.75 | 1.75 | 1.76 | 1.76 |
| Allowance of the limits, 2.5 mW a memory | 30.00 | 30.00 | 30.00 | 30.00 | 30.00 | 30.00 |
| Clock tree | 3.57 | 3.57 | 3.78 | 3.78 | 4.03 | 4.03 |
| Flip-flops | 9.77 | 9.77 | 10.37 | 10.37 | 11.06 | 11.06 |
| Hold buffers | 1.24 | 1.27 | 1.31 | 1.35 | 1.40 | 1.44 |
| Other combinational cells | 15.36 | 15.34 | 16.29 | 16.27 | 17.40 | 17.38 |
| Leakage of the cells | 0.09 | 0.09 | 0.09 | 0.09 | 0.09 | 0.09 |
| Stream, sign-off's power_mw | 90.16 | 90.18 | 93.70 | 93.72 | 97.84 | 97.86 |
| Stream with the update frozen (HOLD), own script | 69.52 | 69.54 | 71.81 | 71.83 | 74.44 | 74.47 |
| Clocked with no stream and no error, own script | 48.29 | 48.29 | 49.44 | 49.44 | 50.43 | 50.44 |

The slower grades keep their goals by 0.92 and 1.08 mW. Against r24 the top's 143 more hold buffers take
0.03 to 0.04 mW more. The frozen window is two HOLD blocks of
the bench run `modes` (512 cycles), the idle window 300 cycles of the bench run `review` with no stream, no error
and no APB transfer, the same blocks and cycles at every grade as in r23 and r24. The memory's view charges every clock
edge alike, enabled or not, so the gating's savings rest on the memory's typical-only view and are estimates.

### Size

The figures of r25 count different things:

| Figure | Count | What it holds |
|---|---|---|
| Sign-off's cells of all levels | 33,321 | the logic cells of synthesis, buffers and ties aside: 3,113 at the top and 7,552 in each of the four partitions |
| Placed cells | 44,980 | every standard cell of the final layouts, clock-tree, repair and hold buffers and spares included: 7,464 at the top and 9,379 in each partition |
| Spare cells | 962 | 26 groups of 13 at the top (338) and 12 in each partition (156), counted in the placed cells above |
| Standard-cell area | 6,199.0 um2 | 932.38 um2 at the top and 1,316.65 um2 in each partition, taps and fill aside |

The twelve SRAMs are counted in none of these. The slice holds no logic beyond its function, and synthesis gives
about 7,600 cells a partition and 3,100 at the top, against the 22,000 and 9,000 of the estimate. `LANES` is already
2, the largest allowed. The plan (section Sizes) gives the counts and why the floorplans are sized from them.

### Closed and open

Closed: both correlation figures on the release run, with the cause of release 1.7's path miss taken apart and
fixed in the global router's settings, the new fit judged on a layout that it was not fitted to (layers within
4.2%, paths within 3.80% under all three grades' constraints), both levels laid out again at 833 ps and signed off
at all three grades, flat timing at all three grades (setup >= 0 and every hold line at least 5 ps, in `func` and
`shift`, at SS and FF), the error registers' clock buffers, of x4 and up only, confirmed or resized on the
extracted routed layout by a scripted stage, with their lead 7.6 ps inside sign-off's port skew at 833 ps and
7.3 ps of flat hold with no hold buffer on the error path, the slower grades' power goals, static drop and power at
SS, TT and FF of all three grades, spares at both levels, scan on every flop but the free spares, the stage margins
at 833 ps, the hand-off of both levels with its check, the release's verdict over every own check, and the
integration notes. The clock-cell check runs on the tree step's database as well as on the final one, CI's early
sign-off of the top reads the partition's views, and flat hold is held to the 5 ps that this table states.

Open, and not sign-off items:

- M7's estimate at the top reads -19.2% of extraction in r25 (`check-rc-top`, listed in `signoff/pending` as
  `rc_m7`; -18.9% in r24, +35.7% in r23). On r24's top its value matched the extraction per micron of routed M7
  within 6.5%, and the rest was length: the two routers lay M7 on mostly different nets, and r24's routed M7 was
  1.31 times its global routes; r25's top was not taken apart. M7 is no figure of the specification, which
  correlates the routed partition. Two attempts were made (RC correlation, M7 on the routed top).
- The last congestion pass of each level's global routing ends with one gcell edge one track over its adjusted
  capacity, while the router's final congestion report reads no overflow at either level and the detailed router
  ends clean. In r24 the top's edge lay in the spine below `u_sf_xy` at (124.3, 96.9) um; r25's edges were not
  located.
- The top takes 867 hold buffers (724 in r24, 522 in r23), about 140 of them ahead of the history banks, whose
  clock pins carry 20 ps of hold uncertainty; the slice's hold buffers draw 1.27 mW at 941 ps (1.24 mW in r24).
  The 143 more than r24 were counted, not taken apart: 21 came with the port cells (846 on the same top before
  them, in the working build), and the rest with the other changes to r24's top (the APB request gate on a leaf
  and the error clock feeds of x4 and up), which were not separated.
- The worst crossing of the partition boundary keeps +25.8 ps at 833 ps (+36.9 ps in r24), with 590.9 ps on the
  top's side, past the 65% share of 541 ps (582.6 ps in r24); the partition's side is 97.1 ps inside its budget,
  and flat timing holds the crossing.
- The error registers are clocked up to 21.8 ps ahead of the top's mean at FF (34.0 ps at SS), which the transform
  block's timing of the error port must allow within the 612 ps budget (integration notes).
- Sign-off's mutants check runs without assertions, so a mutant on a memory gate's enable or a wrapper's test
  enable takes no part in its figures; the faults `memory_gate_open` and `memory_test_enable_high` stand for them.
- The chains were stitched anew, so a tester's patterns of release 1.7 must be made again.
- The top has 26 spare groups where the plan first asked for about 20.
- A functional ECO that removes a register or changes a clock is refused by the scripts, not patched. The ECO
  scripts (`eco-source`, `eco-fdeq_slice` and their checks) stay in the tree, outside the release and CI; they last
  ran on release 1.4's top in run r21, at tree `57db211`, and were not run on release 1.8's layouts.
- The placed size is less than half of the 97,000 cells that the requirements estimate (see Size).
- The partition's control mutants are caught at exactly the bar of 70%.
- Timing and power through `fakeram_256x64` rest on its typical-only view and are estimates, and so is the saving
  of the memory clock gates.

`signoff/pending` holds one row of the project's own, `rc_m7`, for M7 at the top. The row `rc_paths` for the
partition's path figure was removed when release 1.8's layout met it. Sign-off's own checks have no pending row.
`make release` runs every step whatever the steps before it gave, and then ends with a verdict (`make
release-verdict`) that fails on a failed step, on an own check that failed and is not listed, on an own check
that gave no verdict, and on a listed figure worse than its row (Test plan, Release 1.8).

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs sign-off of the sources at all six levels (lock, design
and bench at all three grades, each bench at its grade's period, coverage and mutants at 1.0625 GHz, since the RTL
is the same), the partition through placement with its setup, floorplan, clock-cell and SLVT checks, the
equivalence proof of that netlist, the partition to its views with the scan, reset and latency checks and the
drain trials (`make check-drain`), the top
through placement with its floorplan check, the spare check of both placed levels, and the early sign-off of both
levels on their placed DEFs, the top's with the partition's views of the same build, followed by the early fault
check (`make early-fault-fdeq_slice`), all in `build/ci`. It took 11.8 minutes with an empty home on a clean clone
of tree `b8f4252`, beside the release run r25 on the same machine, and 11.7 minutes on a clean clone of tree
`2904356`, whose commits after `b8f4252` change only documents and run records. With the drain trials it took
12.2 minutes on a clean clone of tree `763da15`, with an empty home.

## Tools

The project needs the sign-off command `signoff` (sign-off is only its SIGNOFF PASS), OpenROAD-flow-scripts with
OpenROAD, Yosys, Verilator and KLayout, and the ASAP7 platform of the flow. The team's synthesis, place-and-route,
simulation and equivalence programs are named, with their versions and steps, in the tools README in `tools/`; everything
that names them lives in `tools/`.

## Make targets

| Target | What it does |
|---|---|
| `platform` | the restricted ASAP7 platform in `build/platform` |
| `synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `final-fdeq_subfilter` | the partition's stages; `views-fdeq_subfilter` writes its LEF and timing views |
| `synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `final-fdeq_slice` | the top's stages, from its RTL |
| `eco-source`, `eco-fdeq_slice` | a patched copy of `rtl/`, `tb/`, `model/` and `doc/` (`ECO_PATCH`, a patch under `eco/`), and a metal-only ECO of the routed top on its spares (`ECO_CHANGE`, the change's description) |
| `eco-timing-fdeq_slice`, `eco-paths-fdeq_slice` | slack before and after at the endpoints that an ECO's taps feed; worst paths through the used spares |
| `eco-checks`, `eco-place-fdeq_slice` | the own checks of an ECO'd top; release 1.3's placement ECO |
| `memory-clock-report-fdeq_subfilter`, `-fdeq_slice` | each memory's clock arrival against the registers that feed it and take its output, with its gate's slew and delay, at SS and FF |
| `power-breakdown` | sign-off's power of a run (`POWER_RUN`) by class |
| `window-power`, `window-map` | power of a window of a bench run on the routed netlists, with sign-off's engine, parasitics and period; the stream's and the APB's changes of a run, to choose windows by |
| `views-fdeq_slice`, `interface-views` | the top's abstract; each level's interface view, which sign-off compares with `views/` |
| `signoff` | both levels to GDS, the whole sign-off runs of all six levels with the release bars, and the own checks |
| `release` | `signoff`, then `check-rc`, `power-corners` (three at a time), `handoff`, `check-handoff`, `stage-margins` and `check-rc-top`, for a clean checkout |
| `handoff`, `check-handoff` | the hand-off views of both levels with all three grades' constraints in `build/handoff`, and their check |
| `power-corners` | sign-off's power and IR checks again at SS and FF of all three grades, and both levels' drops added; `power-corner-NAME.CORNER` runs one grade and corner |
| `power-breakdown`, `window-power`, `window-map` | a sign-off run's power by class (`POWER_RUN`); the power of a window of a bench run on the routed netlists (`WINDOW_TEST`, `WINDOW_FROM_NS`, `WINDOW_TO_NS`, `WINDOW_GRADE`); the stream's and the APB's changes of a bench run, to choose windows by |
| `ci` | the test command |
| `check-floorplan-*`, `check-setup-*`, `check-clock-cells-*`, `check-slvt-*` | floorplan, constraint, clock-cell and SLVT checks; `check-clock-cells-cts-*` the clock-cell check on the clock-tree step's database |
| `early-fdeq_subfilter`, `early-fdeq_slice`, `early-fault-fdeq_slice` | sign-off's early run on each level's placed DEF; the top's on a copy of its constraints without the scan outputs' delays, which must fail |
| `check-spares-*`, `check-spares-fault`, `check-spares-mark-fault` | spare groups, their reach, clocks, ties and marks, and the pool of free spares; the same check on a copy of the top without one group, and on one with a free spare's mark cleared |
| `check-scan`, `check-reset`, `check-latency` | scan shift through every chain, four-state reset, error-to-tap latency |
| `check-spares-fdeq_slice-eco`, `check-scan-fdeq_slice-eco` | the spare and scan checks on the top after a metal-only ECO, with chain 8 two flops longer |
| `check-masks`, `check-masks-fault` | the layers that differ between a released and an ECO'd top's GDS, only metal and via allowed; the same check on a copy of the top with one cell moved |
| `check-rc`, `rc-figures`, `rc`, `stage-margins` | RC correlation, its measured figures, the layer file, stage margins |
| `check-rc-top` | the estimate of M7 against extraction on the routed top |
| `flat-timing`, `check-ir-sum` | flat timing of both levels, with its worst paths by class, its worst boundary crossings and hold at the error input registers, and IR drop of both levels added, at all three grades |
| `flat-timing-fault` | flat timing at FF with the hold uncertainty raised until the worst hold is 2.5 ps, which must be marked violated |
| `timing-classes-NAME` | the worst paths by class of one level alone, under the constraints of sign-off name `NAME`, setup at SS and hold at FF |
| `path-classes-LEVEL` | the worst setup paths of a stage by class |
| `pictures` | the layout pictures in `runs/` |

## Documents

In `doc/`: the Integration notes (outline, pins and budgets, clocks, resets, scan, power and the hand-off files,
for chip integration), the Plan (the specification, floorplans, budgets and sizes), the Interface (ports,
registers, bank protocol, resets), the Design review, the Test plan, the Implementation flow, Layer RC, RC correlation and Stage
margins. `runs/` holds the run table, a record of each run that decided something and the layout pictures.
