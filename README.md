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

Release 1.7 is tree `753b90b`, and run r23 rebuilt it from a clean checkout with an empty build folder and an empty
home by `make release`. It adds a 1.2 GHz speed grade (833 ps) for 76.8 GBd systems and lays both levels out at
that period, with release 1.6's function, pins and outlines, so one layout per level is signed off at 941, 888 and
833 ps as a speed bin (Plan, Speed grade 1.2 GHz: release 1.7). The levels are `fdeq_subfilter`,
`fdeq_subfilter_1125`, `fdeq_subfilter_1200`, `fdeq_slice`, `fdeq_slice_1125` and `fdeq_slice_1200`. Release 1.6
is tree `99f94ee` (run r22), 1.5 tree `57db211` (run r21), 1.4 tree `0cdef4c` (run r20), 1.3 tree `e02ca91` (run
r19), 1.2 tree `e417116` (run r18), 1.1 tree `29f935e` (run r15) and 1.0 tree `f83d0cb` (run r11). Releases are
named by their trees; the repository holds no tags.

Release 1.7 changes these things against 1.6:

- The third grade's levels, constraints and configurations, with the locked limits at 833 ps. The port budgets,
  the partition's 65% outside share, the uncertainties, `pclk` and scan shift are those of release 1.6. Each
  grade's bench runs at its own period.
- Both levels are laid out at 833 ps. No register stage is added and the RTL's function is unchanged; the
  partition is synthesized at high effort for area, which keeps its starting utilization at 53.1% (53.8% with the
  default build, past the floorplan check).
- The error input takes no hold buffers (release 1.6 had 136 on its data bits). The error registers stand 40 um
  below the pins and are clocked ahead of the top's other registers by clock buffers of their own, chosen by
  arrival within sign-off's port skew; the top has a 26th spare group between them and the pins.
- Each level's top module asserts that every memory wrapper's test enable is the level's `scan_en`, and sign-off's
  fault `memory_test_enable_high` holds that in place. The layer RC check pairs paths edge by edge. Flat timing
  reports the worst paths by class, the boundary's crossings split at the pin and the error registers' hold and
  clock arrival, judged, and reads sign-off's extraction; `make timing-classes-NAME` gives the classes of a level
  alone.
- Both levels keep release 1.3's pins exactly (`rebuilt`), so a chip takes any grade of 1.7 in 1.6's place. The
  chains were stitched anew, so a tester's patterns of 1.6 must be made again.

Release 1.7 is not complete. The requirements end the job when both levels pass sign-off and both correlation
figures hold on that run, and r23's routed partition misses the path figure: four of the 100 worst setup paths,
from `rst_n` to the head buffers' clock gates, read 5.13 to 5.18% over extraction against 5% (`make check-rc`).
The miss stands in `signoff/pending` under the project's own key `rc_paths`, with its figure, its cause as far as
it is known and the attempts made. Release 1.8 is corrected at the cause and laid out again (Plan, Layer RC:
release 1.8).

In r23 all six levels went through sign-off with the release bars and ended in SIGNOFF PASS with nothing of sign-off's pending. The table gives r23's figures
beside release 1.6's (run r22). `runs/` holds the run table, the records and sign-off's recorded figures in
`signoff.csv`.

| Target | Limit | 941 ps, r23 (r22) | 888 ps, r23 (r22) | 833 ps, r23 |
|---|---|---|---|---|
| Stream power at TT (goal) | 91.1 mW at 941 ps, 94.8 mW at 888 ps, none at 833 ps | 90.40 mW (90.09) | 93.95 mW (93.61) | 98.11 mW |
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | partition +65.7 (+55.1) ps, top +118.9 (+99.1) ps | partition +47.1 (+36.6) ps, top +65.9 (+53.9) ps | partition +27.9 ps, top +10.9 ps |
| Hold at FF (and SS), 8 ps uncertainty | slack >= 0 | partition +9.5 (+8.9) ps, top +6.3 (+6.3) ps | the same | the same |
| Flat timing across both levels, func and shift, SS and FF | setup >= 0, hold at least 5 ps | setup +112.2 (+86.3) ps, hold +6.3 (+6.6) ps | setup +60.4 (+33.3) ps, hold +6.3 (+6.6) ps | setup +5.4 ps, hold +6.3 ps |
| Flat hold at the error input registers, FF, with no hold buffer on the path | at least 5 ps | +12.8 ps (+14.9 with 136 hold buffers) | +12.8 ps | +12.8 ps |
| Worst crossing of the partition boundary, flat, setup at SS | | | | +49.2 ps (r22's layouts at 833 ps: +2.2) |
| Throughput | 256 cycles a block | 256 | 256 | 256 |
| Error pins to tap written | at most 8 cycles | 5 cycles (`make check-latency`) | 5 cycles | 5 cycles (4.17 ns) |
| SLVT share | at most 35% a level | partition 22.6% (20.7%), top 13.3% (7.5%) | the same layout | the same layout |
| Static IR drop, each level's share, at SS / TT / FF | 1.0% a level | top 0.55 / 0.54 / 0.57%, partition 0.58 / 0.58 / 0.63% (r22: top 0.77 / 0.75 / 0.77%, partition 0.62 / 0.62 / 0.67%) | top 0.58 / 0.57 / 0.60%, partition 0.61 / 0.62 / 0.66% (r22: top 0.81 / 0.79 / 0.81%) | top 0.61 / 0.61 / 0.64%, partition 0.65 / 0.66 / 0.71% |
| Static IR drop, both levels added, worst corner | 2% per rail | VSS 1.20% at FF (1.44%) | VSS 1.27% at FF (1.52%) | VSS 1.35% at FF |
| Workload power of the stream, SS / TT / FF | | 85.87 / 90.40 / 99.48 mW a slice (85.47 / 90.09 / 99.10) | 89.10 / 93.95 / 103.58 mW (88.68 / 93.61 / 103.17) | 92.89 / 98.11 / 108.39 mW |
| Partition outline (locked goal) | at most 5,153 um2 | 100.44 x 51.30 um = 5,152.6 um2 | the same | the same |
| Top outline (locked goal) | at most 32,515 um2 | 212.76 x 152.82 um = 32,514.0 um2 | the same | the same |
| Pins and abstracts against release 1.3 | equal | both levels' abstracts byte for byte (`rebuilt`) | the same | the same |
| Global-route overflow | none | partition 0, top 2 gcell edges of 1 track each (r22: 2) | the same layout | the same layout |
| Spare groups, logic within 25 um of a whole group | every cell | 12 and 26 groups, worst cell 22.4 um and 23.4 um (`make check-spares`) | the same layout | the same layout |
| Layer RC against OpenRCX, routed partition | 10% per layer | worst -3.4% (M5), total -0.1%, with release 1.6's layer fit (r22: -2.8%) | | measured at 833 ps |
| 100 worst setup paths, estimate against OpenRCX, edge by edge | 5% | worst +5.18%, four paths beyond 5%, missed (`check-rc`; r22: +3.62% by the old pairing) | | measured at 833 ps |
| M7 against OpenRCX, routed top | 10% | +35.7% (r22: +40.8%), missed | | measured at 833 ps |
| Stage margins, 100 worst endpoints | cover the loss to routing | 182 / 170 / 140 / 40 / 3 ps from synthesis to global route (r22 at 888 ps: 187 / 176 / 143 / 46 / 8 ps) (`make stage-margins`) | | measured at 833 ps |
| Mutants caught, all and control (bars 85% and 70%) | | partition 90.0% and 70.0%, top 96.7% and 95.0% | the same RTL | the same RTL |
| Hand-off timing against sign-off (`make check-handoff`) | 1 ps; model 2 ps | 161 items pass, three grades, two levels (r22: 110 items, two grades) | | |
| Hold buffers, partition / top | | 1,046 / 522 (1,111 / 822) | the same layout | the same layout |
| Cells | about 97,000 placed | 45,405 placed, 962 of them spares, none used; see Size | | |

The static drop of each level is the worse of its two rails. The worst nodes at FF are a clock leaf buffer in the partition's south-west corner, (16.9, 9.7) um, and at the top one of the error registers' clock buffers below their fence, `error_clkbuf_1` at (105.9, 113.1) um, where r22's top had its worst node at a clock leaf buffer at the spine's west end. At 833 ps the drop at FF is 0.71% and 0.64% against the plan's 0.75% and 0.86%. The top's worst hold at FF, +6.3 ps, is an
APB input (`apb_paddr[3]` into `u_apb_regs.south_bin_q[1]` on `pclk`); flat timing's worst hold, +6.3 ps, is at
the same register.

### Power

Sign-off's power of the stream window at TT by class (`make power-breakdown`), for the whole slice with its four
partitions, and the project's own figures on windows of other bench runs (`make window-power`), in mW:

| Class | 941 ps, r22 | 941 ps, r23 | 888 ps, r22 | 888 ps, r23 | 833 ps, r23 |
|---|---|---|---|---|---|
| Memory clock pins | 28.41 | 28.41 | 30.11 | 30.11 | 32.09 |
| Memory access and leakage | 1.72 | 1.74 | 1.73 | 1.75 | 1.77 |
| Allowance of the limits, 2.5 mW a memory | 30.00 | 30.00 | 30.00 | 30.00 | 30.00 |
| Clock tree | 3.61 | 3.69 | 3.83 | 3.91 | 4.17 |
| Flip-flops | 9.86 | 9.78 | 10.47 | 10.38 | 11.08 |
| Hold buffers | 1.39 | 1.13 | 1.48 | 1.20 | 1.28 |
| Other combinational cells | 15.01 | 15.55 | 15.91 | 16.49 | 17.61 |
| Leakage of the cells | 0.10 | 0.11 | 0.10 | 0.11 | 0.11 |
| Stream, sign-off's power_mw | 90.09 | 90.40 | 93.61 | 93.95 | 98.11 |
| Stream with the update frozen (HOLD), own script | 69.52 | 69.71 | 71.80 | 72.00 | 74.65 |
| Clocked with no stream and no error, own script | 48.40 | 48.54 | 49.55 | 49.70 | 50.71 |

The slower grades keep their goals by 0.70 and 0.85 mW. Against r22 the hold buffers give 0.26 mW back at 941 ps
and the other combinational cells, sized for 833 ps, take 0.54 mW more. The frozen window is two HOLD blocks of the
bench run `modes` (512 cycles), the idle window 300 cycles of the bench run `review` with no stream, no error and no
APB transfer, the same blocks and cycles at every grade. The memory's view charges every clock edge alike, enabled
or not, so the gating's savings rest on the memory's typical-only view and are estimates.

### Size

The figures of r23 count different things:

| Figure | Count | What it holds |
|---|---|---|
| Sign-off's cells of all levels | 33,324 | the logic cells of synthesis, buffers and ties aside: 3,116 at the top and 7,552 in each of the four partitions |
| Placed cells | 45,405 | every standard cell of the final layouts, clock-tree, repair and hold buffers and spares included: 7,293 at the top and 9,528 in each partition |
| Spare cells | 962 | 26 groups of 13 at the top (338) and 12 in each partition (156), counted in the placed cells above |
| Standard-cell area | 6,220.0 um2 | 921.46 um2 at the top and 1,324.64 um2 in each partition, taps and fill aside |

The twelve SRAMs are counted in none of these. The slice holds no logic beyond its function, and synthesis gives
about 7,600 cells a partition and 3,100 at the top, against the 22,000 and 9,000 of the estimate. `LANES` is already
2, the largest allowed. The plan (section Sizes) gives the counts and why the floorplans are sized from them.

### Closed and open

Closed: the third grade's levels and their sign-off, both levels laid out at 833 ps with no register stage and no
RTL change for timing, the boundary kept at its 65% split with flat timing at all three grades (setup >= 0 and at
least 5 ps of hold at FF, in `func` and `shift`), the error input with no hold buffers and at least 5 ps of flat
hold, the slower grades' power goals, the wrapper test enable check with its fault, the RC check's pairing edge by
edge, flat hold at the error registers from a committed check, static drop and power at SS, TT and FF of all three
grades, spares at both levels, scan on every flop but the free spares, the hand-off of all three grades with its
check, and the integration notes. The top's static drop, which rose in r22 with its worst node at a clock leaf
buffer at the spine's west end, fell to 0.55% at SS at 941 ps.

Open, and not sign-off items:

- The partition's layer RC check misses one figure: four of the 100 worst paths read 5.13 to 5.18% over
  extraction (`check-rc`, listed in `signoff/pending` as `rc_paths`), all from `rst_n` to the head buffer's clock
  gates, about 3 ps each. Every layer is within 3.4%. A new layer fit would change both layouts, and it was not
  made in this release.
- M7's estimated capacitance at the top is above extraction by more than 10% (+35.7% in r23, +40.8% in r22;
  `check-rc-top`, listed as `rc_m7`).
- The top's global routing ends with two gcell edges one track over their adjusted capacity (two in r22); the
  detailed router ends clean.
- The error registers' clock buffers are chosen on placement estimates, which the routed layout follows only
  loosely: on the trial layouts, choices of the same kind gave flat error hold from -13.0 to +15.4 ps. Flat timing
  judges the result at every grade, and any new layout must be read there. At 833 ps flat setup into the error
  registers keeps +5.4 ps and flat hold +12.8 ps.
- The error registers are clocked up to 23.6 ps ahead of the top's mean at FF (39.6 ps at SS), which the transform
  block's timing of the error port must allow within the 612 ps budget (integration notes).
- Sign-off's mutants check runs without assertions, so a mutant on a memory gate's enable or a wrapper's test
  enable takes no part in its figures; the faults `memory_gate_open` and `memory_test_enable_high` stand for them.
- The chains were stitched anew, so a tester's patterns of release 1.6 must be made again.
- The top has 26 spare groups where the plan first asked for about 20.
- A functional ECO that removes a register or changes a clock is refused by the scripts, not patched.
- The placed size is less than half of the 97,000 cells that the requirements estimate (see Size).
- The partition's control mutants are caught at exactly the bar of 70%.
- Timing and power through `fakeram_256x64` rest on its typical-only view and are estimates, and so is the saving
  of the memory clock gates.

`signoff/pending` holds two rows of the project's own: `rc_paths`, for the path figure of the layer RC
correlation that r23 misses (above), and `rc_m7`, for M7 at the top. Sign-off's own checks have no pending row.
`make release` runs every step whatever the steps before it gave, and then ends with a verdict (`make
release-verdict`) that fails on a failed step, on an own check that failed and is not listed, on an own check
that gave no verdict, and on a listed figure worse than its row (Test plan, Release 1.8).

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs sign-off of the sources at all six levels (lock, design
and bench at all three grades, each bench at its grade's period, coverage and mutants at 1.0625 GHz, since the RTL
is the same), the partition through placement with its setup, floorplan, clock-cell and SLVT checks, the
equivalence proof of that netlist, the partition to its views with the scan, reset and latency checks, the top
through placement with its floorplan check, the spare check of both placed levels, and the early sign-off of both
levels, all in `build/ci`. It took 18.9 minutes on a clean clone of tree `753b90b`, with the release run r23
beside it on the same machine.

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
| `check-floorplan-*`, `check-setup-*`, `check-clock-cells-*`, `check-slvt-*` | floorplan, constraint, clock-cell and SLVT checks |
| `check-spares-*`, `check-spares-fault`, `check-spares-mark-fault` | spare groups, their reach, clocks, ties and marks, and the pool of free spares; the same check on a copy of the top without one group, and on one with a free spare's mark cleared |
| `check-scan`, `check-reset`, `check-latency` | scan shift through every chain, four-state reset, error-to-tap latency |
| `check-spares-fdeq_slice-eco`, `check-scan-fdeq_slice-eco` | the spare and scan checks on the top after a metal-only ECO, with chain 8 two flops longer |
| `check-masks`, `check-masks-fault` | the layers that differ between a released and an ECO'd top's GDS, only metal and via allowed; the same check on a copy of the top with one cell moved |
| `check-rc`, `rc-figures`, `rc`, `stage-margins` | RC correlation, its measured figures, the layer file, stage margins |
| `check-rc-top` | the estimate of M7 against extraction on the routed top |
| `flat-timing`, `check-ir-sum` | flat timing of both levels, with its worst paths by class, its worst boundary crossings and hold at the error input registers, and IR drop of both levels added, at all three grades |
| `timing-classes-NAME` | the worst paths by class of one level alone, under the constraints of sign-off name `NAME`, setup at SS and hold at FF |
| `path-classes-LEVEL` | the worst setup paths of a stage by class |
| `pictures` | the layout pictures in `runs/` |

## Documents

In `doc/`: the Integration notes (outline, pins and budgets, clocks, resets, scan, power and the hand-off files,
for chip integration), the Plan (the specification, floorplans, budgets and sizes), the Interface (ports,
registers, bank protocol, resets), the Design review, the Test plan, the Implementation flow, Layer RC, RC correlation and Stage
margins. `runs/` holds the run table, a record of each run that decided something and the layout pictures.
