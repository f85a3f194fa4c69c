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

Release 1.3 is tree `e02ca91`, and run r19 rebuilt it from a clean checkout with an empty build folder and an empty
home by `make release`. It is release 1.2's slice with `STATUS` bit 11 `OUT_SAT` added by an ECO of the routed top,
signed off at both grades under the names `fdeq_slice_eco_sat` (1.0625 GHz) and `fdeq_slice_eco_sat_1125` (1.125
GHz). Release 1.2 is tree `e417116` (run r18), 1.1 tree `29f935e` (run r15) and 1.0 tree `f83d0cb` (run r11).
Releases are named by their trees; the repository holds no tags.

Release 1.3 changes these things against 1.2:

- `OUT_SAT` (R, W1C, reset 0 with the core reset) is set at the edge where the combiner's east register takes a
  valid group of output words of which any was clamped (Interface, Filter). No port, no cycle at any port and no
  other register changes.
- The change is one patch, `eco/out_sat.patch`, on `rtl/`, `tb/` and `model/`, which stay as released; make applies
  it to a copy. The patched bench has a twelfth run, `out_sat`.
- `make signoff` rebuilds release 1.2 from its unchanged RTL and scripts, whose final DEFs keep the SHA-256 sums of
  release 1.2 (`db66c427...` and `d6ecc0aa...`), then runs the ECO on the routed top: it compares the patched RTL
  with the released one point by point, maps only the changed cones (two endpoints), places their cells in free
  sites near their fan-in with every other cell locked, stitches the new flop into chain 8, repairs only new
  nets and routes incrementally (Implementation flow, ECO of the top). The partitions are not touched.
- Chain 8 has 806 flops and no longer inverts, so its scan patterns must be made again (Integration, Scan).
- The hand-off holds the ECO'd slice as a level of its own, with the same abstract as 1.2's slice, and its manifest
  gives every file's SHA-256, which `make check-handoff` reads back.
- The top's outline is computed without a make macro, which ended a Tcl error that every stage of the top had
  printed; the rebuilt layouts kept their sums.

In r19 all six levels went through sign-off with the release bars and ended in SIGNOFF PASS with nothing pending:
the partition and release 1.2's top at both grades, and the ECO'd top at both grades, with `frozen` judged against
the rebuilt 1.2 top and `equiv` and `rtl` against the patched RTL. Every own check passed, and so did the hand-off
check. The figures below are release 1.3's, from r19, and `runs/` holds the run table, the records and sign-off's
recorded figures in `signoff.csv`.

| Target | Limit | 1.0625 GHz (941 ps) | 1.125 GHz (888 ps) |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | partition +61.2 ps, top +73.8 ps | partition +42.7 ps, top +20.8 ps |
| Hold at FF (and SS), 8 ps uncertainty | slack >= 0 | partition +8.1 ps, top +9.5 ps | the same |
| Flat timing across both levels, func and shift, SS and FF | slack >= 0 | setup +70.8 ps, hold +8.6 ps | setup +19.3 ps, hold +8.6 ps |
| Throughput | 256 cycles a block | 256 (`FIGURE cycles_per_block`) | 256 |
| Error pins to tap written | at most 8 cycles | 5 cycles (`make check-latency`, patched RTL) | 5 cycles |
| SLVT share | at most 35% a level | partition 22.3%, top 7.1% | the same layout |
| Static IR drop, each level's share, at SS / TT / FF | 1.0% a level | top 0.70 / 0.61 / 0.61%, partition 0.52 / 0.51 / 0.55% | top 0.72 / 0.64 / 0.64%, partition 0.55 / 0.54 / 0.58% |
| Static IR drop, both levels added, worst corner | 2% per rail | VDD 1.21% at SS (`make power-corners`) | VDD 1.26% at SS |
| Workload power of the stream, SS / TT / FF | | 90.77 / 95.22 / 103.97 mW a slice | 94.30 / 99.05 / 108.34 mW a slice |
| Partition outline (locked goal) | at most 5,153 um2 | 100.44 x 51.30 um = 5,152.6 um2 | the same |
| Top outline (locked goal) | at most 32,515 um2 | 212.76 x 152.82 um = 32,514.0 um2 | the same |
| Top channels | at most 12 um | 11.88 um | the same |
| ECO: start cells moved (goal) | 0 | 0 | the same layout |
| ECO: cells added + removed (goal) | at most 136 (2% of 6,837) | 77 + 9 = 86 (none resized) | the same layout |
| ECO: nets rerouted (recorded) | | 236 | the same layout |
| ECO: frozen ports, pins, pin order, outline, clock tree | unchanged but the new flop | all kept | all kept |
| Layer RC against OpenRCX, routed partition | 10% per layer | worst +8.9% (M2), total +2.4% | measured at 888 ps |
| 100 worst setup paths, estimate against OpenRCX | 5% | worst +3.23% | measured at 888 ps |
| Mutants caught, all and control (bars 85% and 70%) | | partition 86.7% and 70.0%, top 96.7% and 95.0% (patched RTL) | the same RTL |
| Hand-off timing against sign-off (`make check-handoff`) | 1 ps; model 2 ps | within 0.52 ps; model within 0.72 ps, both grades, every level (172 items) | |
| Cells | about 97,000 placed | 43,725 placed; see Size | |

The static drop of each level is the worse of its two rails. The partition's figures and the correlation figures
are release 1.2's partition, rebuilt and signed off again in r19. The top's figures are those of the ECO'd top.

### Size

The figures of r19 count different things, for release 1.3's slice:

| Figure | Count | What it holds |
|---|---|---|
| Sign-off's cells of all levels | 33,116 | the logic cells of synthesis, buffers and ties aside: 3,092 at the top and 7,506 in each of the four partitions |
| Placed cells | 43,725 | every standard cell of the final layouts, clock-tree, repair and hold buffers included: 6,905 at the top and 9,205 in each partition |
| Standard-cell area | 6,011.3 um2 | 856.81 um2 at the top and 1,288.62 um2 in each partition, taps and fill aside |

The twelve SRAMs are counted in none of these. The slice holds no logic beyond its function, and synthesis gives
about 7,500 cells a partition and 3,000 at the top, against the 22,000 and 9,000 of the estimate. `LANES` is already
2, the largest allowed. The plan (section Sizes) gives the counts and why the floorplans are sized from them.

### Closed and open

Closed: the specification, reference model, RTL and testbench (eleven runs, and twelve with the ECO's patch,
passing at both periods; mutants and coverage pass at both levels and on the patched top), constraints by mode and
grade, the restricted platform, correlated layer RC and stage margins at 888 ps, both levels placed, routed and
merged to GDS with every flop on a scan chain, the ECO of the top from its patch with its own sign-off at both
grades, flat timing at both grades, every own check, sign-off with the release bars at all six levels, the hand-off
views with both grades' constraints, the ECO'd slice and the checksums, and their check, workload power and static
drop of the stream at SS, TT and FF of both grades (`make power-corners`), and the integration notes.

Open, and not sign-off items:

- Chain 8 changed with the ECO (806 flops, not inverting), so a tester's chain 8 patterns of release 1.2 fail; the
  functional ports are unchanged.
- The bench's check that a clamp wins over a clear at the same edge rests on a property that the Interface does not
  state: a `STATUS` read and write set up in the same `pclk` phase are served at the same core edge (Test plan,
  Release 1.3). The bench sees the set edge only relative to that edge.
- The ECO handles changed and added registers; a change that removes a register or changes a clock is refused by
  the script, not patched.
- The hand-off manifest does not check itself, and the check does not hold each level to a full set of file kinds.
- The top's pins moved against release 1.1 (same edges, new order and positions) in release 1.2; 1.3 keeps 1.2's.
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

`.ci/run` installs what is missing and calls it. It runs sign-off of the sources at all six levels (lock, design
and bench at both grades, coverage and mutants at 1.0625 GHz, since the RTL is the same; the ECO's levels on the
patched copy), the partition through placement with its setup, floorplan, clock-cell and SLVT checks,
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
| `eco-source`, `eco-fdeq_slice` | the patched copy of `rtl/`, `tb/` and `model/`; the ECO of the routed top from `eco/out_sat.patch` (Implementation flow, ECO of the top) |
| `signoff` | both levels to GDS and the ECO, the whole sign-off runs of all six levels with the release bars, and the own checks |
| `eco-checks` | the ECO'd top's scan, clock-cell and SLVT checks, and reset and latency on the patched RTL |
| `release` | `signoff`, then `power-corners`, `handoff` and `check-handoff`, for a clean checkout |
| `handoff`, `check-handoff` | the hand-off views of both levels and of the ECO'd top in `build/handoff`, and their check |
| `power-corners` | sign-off's power and IR checks again at SS and FF of both grades, and both levels' drops added |
| `ci` | the test command |
| `check-floorplan-*`, `check-setup-*`, `check-clock-cells-*`, `check-slvt-*` | floorplan, constraint, clock-cell and SLVT checks |
| `check-spares-*`, `check-spares-fault` | spare groups, their reach, clocks and ties; the same check on a copy of the top without one group |
| `check-scan`, `check-reset`, `check-latency` | scan shift through every chain, four-state reset, error-to-tap latency |
| `check-rc`, `rc-figures`, `rc`, `stage-margins` | RC correlation, its measured figures, the layer file, stage margins |
| `check-rc-top` | the estimate of M7 against extraction on the routed top |
| `flat-timing`, `check-ir-sum` | flat timing of both levels and IR drop of both levels added, at both grades |
| `path-classes-LEVEL` | the worst setup paths of a stage by class |
| `pictures` | the layout pictures in `runs/` |

## Documents

In `doc/`: the Integration notes (outline, pins and budgets, clocks, resets, scan, power and the hand-off files,
for chip integration), the Plan (the specification, floorplans, budgets and sizes), the Interface (ports,
registers, bank protocol, resets), the Design review, the Test plan, the Implementation flow, Layer RC, RC correlation and Stage
margins. `runs/` holds the run table, a record of each run that decided something and the layout pictures.
