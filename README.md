# Newlyn-FDEQ

Newlyn-FDEQ is one slice of the frequency-domain 2x2 MIMO equalizer of a long-haul coherent DSP, implemented from
RTL to GDS in ASAP7 at 1.0625 GHz, with a 1.125 GHz speed grade from the same layouts. A slice owns 512 frequency
bins. It multiplies every bin of the two input polarizations by its 2x2 matrix of complex taps, and adapts the taps
from the error spectrum that the transform block returns three blocks later. It is built in two levels: the
sub-filter partition `fdeq_subfilter`, hardened once and placed four times, and the top `fdeq_slice` with the
ingress, history ring, error ingress, combiner and APB control. Twelve `fakeram_256x64` SRAMs hold the taps (eight)
and the history (four).

![fdeq_slice layout: four partitions around the spine](runs/fdeq_slice.png)

## Status

Release 1.2 is tree `e417116`, and run r18 rebuilt it from a clean checkout with an empty build folder and an empty
home by `make release`. Release 1.1 is tree `29f935e` (run r15) and release 1.0 tree `f83d0cb` (run r11). Releases
are named by their trees; the repository holds no tags.

Release 1.2 changes these things against 1.1:

- A 1.125 GHz grade (888 ps) for 72 GBd systems. Each level is laid out once, at 888 ps, and the same files are
  signed off under both grades' configurations (`fdeq_subfilter` and `fdeq_slice` at 1.0625 GHz,
  `fdeq_subfilter_1125` and `fdeq_slice_1125` at 1.125 GHz), as a speed bin. The RTL, the cycle timing at every
  port, the outline, pins and macros are the same at both grades. The partition closed at 888 ps without the
  register stage of the fallback: its clock gates are SLVT, and every repair aims for 25 ps of setup (run r16).
- The top is laid out anew from its RTL, which holds 1.1's register-access change. 1.1 had put that change in by an
  ECO on 1.0's layout, with the RTL changed in place and a committed 1.0 netlist as the start; that netlist, the
  start stage and the `[frozen]` table are gone. The ECO scripts stay for the next change asked for as an ECO, in
  the form that the requirements give (Implementation flow, ECO of the top). The top's pins were placed anew, so
  their order and positions along each edge differ from 1.1's, on the same edges.
- The top's grid puts M7 pairs astride each partition's centre line, and the partition's M6 supply pins are cut
  into one piece for each M5 strap of their net, which changes the partition's LEF and views (run r17). The top's
  static drop at TT fell from 0.991% to 0.612% at 1.0625 GHz.
- Every flip-flop is on a scan chain; the four registers that 1.1's ECO added are on chain 8.
- Each grade's power comes from the workload at its own period, and the faster top counts the faster partition's
  power. `make power-corners` gives power and static drop at SS and FF of both grades.

In r18 all four levels went through sign-off with the release bars and ended in SIGNOFF PASS with nothing pending,
every own check passed at both grades, and the hand-off passed its check. The figures below are from r18, and
`runs/` holds the run table, the records and sign-off's recorded figures in `signoff.csv`.

| Target | Limit | 1.0625 GHz (941 ps) | 1.125 GHz (888 ps) |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | partition +61.2 ps, top +73.6 ps | partition +42.7 ps, top +20.6 ps |
| Hold at FF (and SS), 8 ps uncertainty | slack >= 0 | partition +8.1 ps, top +9.5 ps | the same |
| Flat timing across both levels, func and shift, SS and FF | slack >= 0 | setup +71.3 ps, hold +8.6 ps | setup +19.2 ps, hold +8.6 ps |
| Throughput | 256 cycles a block | 256 (`FIGURE cycles_per_block`) | 256 |
| Error pins to tap written | at most 8 cycles | 5 cycles (`make check-latency`) | 5 cycles |
| SLVT share | at most 35% a level | partition 22.3%, top 7.1% | the same layout |
| Static IR drop, each level's share, at SS / TT / FF | 1.0% a level | top 0.70 / 0.61 / 0.61%, partition 0.52 / 0.51 / 0.55% | top 0.72 / 0.64 / 0.64%, partition 0.55 / 0.54 / 0.58% |
| Static IR drop, both levels added, worst corner | 2% per rail | VDD 1.21% at SS (`make power-corners`) | VDD 1.26% at SS |
| Workload power of the stream, SS / TT / FF | | 90.75 / 95.19 / 103.94 mW a slice | 94.27 / 99.02 / 108.30 mW a slice |
| Partition outline (locked goal) | at most 5,153 um2 | 100.44 x 51.30 um = 5,152.6 um2 | the same |
| Top outline (locked goal) | at most 32,515 um2 | 212.76 x 152.82 um = 32,514.0 um2 | the same |
| Top channels | at most 12 um | 11.88 um | the same |
| Layer RC against OpenRCX, routed partition | 10% per layer | worst +8.9% (M2), total +2.4% | measured at 888 ps |
| 100 worst setup paths, estimate against OpenRCX | 5% | worst +3.23% | measured at 888 ps |
| Mutants caught, all and control (bars 85% and 70%) | | partition 86.7% and 70.0%, top 96.7% and 95.0% | the same RTL |
| Hand-off timing against sign-off (`make check-handoff`) | 1 ps; model 2 ps | within 0.52 ps; model within 0.72 ps, both grades | |
| Cells | about 97,000 placed | 43,657 placed; see Size | |

The static drop of each level is the worse of its two rails. The correlation figures come from the routed partition that r18 signed off, measured by `make check-rc` in the same run.

### Size

The figures of r18 count different things:

| Figure | Count | What it holds |
|---|---|---|
| Sign-off's cells of all levels | 33,042 | the logic cells of synthesis, buffers and ties aside: 3,018 at the top and 7,506 in each of the four partitions |
| Placed cells | 43,657 | every standard cell of the final layouts, clock-tree, repair and hold buffers included: 6,837 at the top and 9,205 in each partition |
| Standard-cell area | 6,005.0 um2 | 850.51 um2 at the top and 1,288.62 um2 in each partition, taps and fill aside |

The twelve SRAMs are counted in none of these. The slice holds no logic beyond its function, and synthesis gives
about 7,500 cells a partition and 3,000 at the top, against the 22,000 and 9,000 of the estimate. `LANES` is already
2, the largest allowed. The plan (section Sizes) gives the counts and why the floorplans are sized from them.

### Closed and open

Closed: the specification, reference model, RTL and testbench (eleven runs, passing at both periods; mutants and
coverage pass at both levels), constraints by mode and grade, the restricted platform, correlated layer RC and stage
margins at 888 ps, both levels placed, routed and merged to GDS with every flop on a scan chain, flat timing at both
grades, every own check, sign-off with the release bars at all four levels, the hand-off views with both grades'
constraints and their check, workload power and static drop of the stream at SS, TT and FF of both grades
(`make power-corners`), and the integration notes.

Open, and not sign-off items:

- The top's pins moved against release 1.1 (same edges, new order and positions), because the top was laid out
  anew; a chip wired to 1.1 must be wired again. Both grades share these pins.
- The ECO flow (`make start-fdeq_slice`, `make eco-fdeq_slice ECO_PATCH=...`) was restructured to the requirements'
  form but not run in this release, since no change was asked for as an ECO.
- M2's estimated capacitance is 8.9% above extraction on the 888 ps layout, within the 10% but with little left;
  the layer values were not fitted again.
- The placed size is less than half of the 97,000 cells that the requirements estimate (see Size).
- The partitions' clock pins lie 26 um from the hub against the plan's 20 um, because half the 50.22 um spine
  alone is 25.1 um.
- The partition's control mutants are caught at exactly the bar of 70%. Its six control survivors change no
  register (test plan, Mutants), and only a change to the RTL could raise the figure.
- Timing and power through `fakeram_256x64` rest on its typical-only view and are estimates.
- The layer RC of M7, which only the top uses, is not correlated.

Nothing stands in a pending list.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs sign-off of the sources at all four levels (lock, design
and bench at both grades, coverage and mutants at 1.0625 GHz, since the RTL is the same), the partition through placement with its setup, floorplan, clock-cell and SLVT checks,
the equivalence proof of that netlist, the partition to its views with the scan, reset and latency checks, the
top through placement with its floorplan check, and the early sign-off of both levels, all in `build/ci`.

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
| `start-fdeq_slice`, `eco-fdeq_slice` | the final top kept as an ECO's start; an ECO from a patch under `eco/` (Implementation flow, ECO of the top) |
| `signoff` | both levels to GDS, their whole sign-off runs at both grades with the release bars, and the own checks |
| `release` | `signoff`, then `power-corners`, `handoff` and `check-handoff`, for a clean checkout |
| `handoff`, `check-handoff` | the hand-off views of both levels and of the ECO'd top in `build/handoff`, and their check |
| `power-corners` | sign-off's power and IR checks again at SS and FF of both grades, and both levels' drops added |
| `ci` | the test command |
| `check-floorplan-*`, `check-setup-*`, `check-clock-cells-*`, `check-slvt-*` | floorplan, constraint, clock-cell and SLVT checks |
| `check-scan`, `check-reset`, `check-latency` | scan shift through every chain, four-state reset, error-to-tap latency |
| `check-rc`, `rc-figures`, `rc`, `stage-margins` | RC correlation, its measured figures, the layer file, stage margins |
| `flat-timing`, `check-ir-sum` | flat timing of both levels and IR drop of both levels added, at both grades |
| `path-classes-LEVEL` | the worst setup paths of a stage by class |
| `pictures` | the layout pictures in `runs/` |

## Documents

In `doc/`: the Integration notes (outline, pins and budgets, clocks, resets, scan, power and the hand-off files,
for chip integration), the Plan (the specification, floorplans, budgets and sizes), the Interface (ports,
registers, bank protocol, resets), the Design review, the Test plan, the Implementation flow, Layer RC, RC correlation and Stage
margins. `runs/` holds the run table, a record of each run that decided something and the layout pictures.
