# Newlyn-FDEQ

Newlyn-FDEQ is one slice of the frequency-domain 2x2 MIMO equalizer of a long-haul coherent DSP, implemented from
RTL to GDS in ASAP7 at 1.0625 GHz. A slice owns 512 frequency bins. It multiplies every bin of the two input
polarizations by its 2x2 matrix of complex taps, and adapts the taps from the error spectrum that the transform
block returns three blocks later. It is built in two levels: the sub-filter partition `fdeq_subfilter`, hardened
once and placed four times, and the top `fdeq_slice` with the ingress, history ring, error ingress, combiner and
APB control. Twelve `fakeram_256x64` SRAMs hold the taps (eight) and the history (four).

![fdeq_slice layout: four partitions around the spine](runs/fdeq_slice.png)

## Status

Release 1.0 is tree `f83d0cb`, tagged `v1.0`. Run r11 rebuilt it from a clean checkout with an empty build
folder by `make release`. Both levels went from RTL to GDS and through sign-off with the release bars, and both
ended in SIGNOFF PASS with nothing pending. Every own check passed, and the hand-off views were written and passed
their check. The RTL is frozen at commit `c0addba`. The figures below are from run r11 unless a run is named, and
`runs/` holds the run table, the records and sign-off's recorded figures in `signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 941 ps | partition +15.4 ps, top +59.9 ps | r11 |
| Hold at FF (and SS), 8 ps uncertainty | slack >= 0 | partition +10.7 ps, top +9.1 ps | r11 |
| Flat timing across both levels, func and shift, SS and FF | slack >= 0 | setup +11.6 ps, hold +10.0 ps | r11 |
| Throughput | 256 cycles a block | 256 (`FIGURE cycles_per_block`) | r11 |
| Error pins to tap written | at most 8 cycles | 5 cycles (`make check-latency`) | r11 |
| SLVT share | at most 35% a level | partition 14.3%, top 7.1% | r11 |
| Static IR drop, each level's share | 1.0% a level | partition 0.33%, top 0.79% | r11 |
| Static IR drop, both levels added | 2% per rail | VDD 1.09%, VSS 1.12% (`make check-ir-sum`) | r11 |
| Partition outline (locked goal) | at most 5,153 um2 | 100.44 x 51.30 um = 5,152.6 um2 | r11 |
| Top outline (locked goal) | at most 32,515 um2 | 212.76 x 152.82 um = 32,514.0 um2 | r11 |
| Top channels | at most 12 um | 11.88 um | r11 |
| Layer RC against OpenRCX, routed partition | 10% per layer | worst +3.5% (M5), total +2.3% | r11 |
| 100 worst setup paths, estimate against OpenRCX | 5% | worst +2.0% | r11 |
| Mutants caught, all and control (bars 85% and 70%) | | partition 86.7% and 70.0%, top 96.7% and 95.0% | r11 |
| Hand-off timing against sign-off (`make check-handoff`) | 1 ps; model 2 ps | within 0.33 ps; model within 1.2 ps | r11 |
| Cells | about 97,000 placed | 43,358 placed; see Size | r11 |

The correlation figures come from the routed partition that r11 signed off, measured by `make check-rc` in the
same run.

### Size

The figures of r11 count different things:

| Figure | Count | What it holds |
|---|---|---|
| Sign-off's cells of all levels | 32,853 | the logic cells of synthesis, buffers and ties aside: 3,197 at the top and 7,414 in each of the four partitions |
| Placed cells | 43,358 | every standard cell of the final layouts, clock-tree, repair and hold buffers included: 7,238 at the top and 9,030 in each partition |
| Tap cells | 7,032 | 2,832 at the top and 1,050 in each partition, not counted above |
| Filler and decap cells | 71,126 | 25,382 at the top and 11,436 in each partition, not counted above |
| Standard-cell area | 5,999.5 um2 | 876.93 um2 at the top and 1,280.65 um2 in each partition, taps and fill aside |

The twelve SRAMs are counted in none of these. The slice holds no logic beyond its function, and synthesis gives
7,421 cells a partition and 3,200 at the top, against the 22,000 and 9,000 of the estimate. `LANES` is already 2,
the largest allowed. The plan (section Sizes) gives the counts and why the floorplans are sized from them.

### Closed and open

Closed: the specification, reference model, RTL and testbench (ten runs; mutants and coverage pass at both
levels), constraints by mode, the restricted platform, correlated layer RC and stage margins, both levels placed,
routed and merged to GDS with their scan chains stitched and shifted, flat timing, every own check, sign-off with
the release bars at both levels, the hand-off views with their check, workload power at SS, TT and FF (`make
power-corners`), and the integration notes.

Open, and not sign-off items:

- The placed size is less than half of the 97,000 cells that the requirements estimate (see Size).
- The partitions' clock pins lie 26 um from the hub against the plan's 20 um, because half the 50.22 um spine
  alone is 25.1 um.
- The partition's control mutants are caught at exactly the bar of 70%. Its six control survivors change no
  register (test plan, Mutants), and only a change to the RTL could raise the figure.
- Timing and power through `fakeram_256x64` rest on its typical-only view and are estimates.
- An access set up just before the APB domain sees a short core reset can be carried out and still end with
  `apb_pslverr` (interface, Core reset alone). No run reaches that window.
- The layer RC of M7, which only the top uses, is not correlated.

Nothing stands in a pending list.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs sign-off of the sources at both levels (lock, design,
bench, coverage, mutants), the partition through placement with its setup, floorplan, clock-cell and SLVT checks,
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
| `synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `final-fdeq_slice` | the top's stages |
| `signoff` | both levels from RTL to GDS, their whole sign-off runs with the release bars and the own checks |
| `release` | `signoff`, then `power-corners`, `handoff` and `check-handoff`, for a clean checkout |
| `handoff`, `check-handoff` | the hand-off views of both levels in `build/handoff`, and their check |
| `power-corners` | sign-off's power check again at SS and FF |
| `ci` | the test command |
| `check-floorplan-*`, `check-setup-*`, `check-clock-cells-*`, `check-slvt-*` | floorplan, constraint, clock-cell and SLVT checks |
| `check-scan`, `check-reset`, `check-latency` | scan shift through every chain, four-state reset, error-to-tap latency |
| `check-rc`, `rc-figures`, `rc`, `stage-margins` | RC correlation, its measured figures, the layer file, stage margins |
| `flat-timing`, `check-ir-sum` | flat timing of both levels, IR drop of both levels added |
| `pictures` | the layout pictures in `runs/` |

## Documents

In `doc/`: the Integration notes (outline, pins and budgets, clocks, resets, scan, power and the hand-off files,
for chip integration), the Plan (the specification, floorplans, budgets and sizes), the Interface (ports,
registers, bank protocol, resets), the Design review, the Test plan, the Implementation flow, Layer RC, RC correlation and Stage
margins. `runs/` holds the run table, a record of each run that decided something and the layout pictures.
