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

Release 1.4 is tree `0cdef4c`, and run r20 rebuilt it from a clean checkout with an empty build folder and an empty
home by `make release`. It holds release 1.3's function, with `STATUS` bit 11 `OUT_SAT` now in the RTL, and adds
spare cells to both levels for fixes made in metal alone. Both levels were laid out anew and are signed off at both
grades under the names `fdeq_subfilter`, `fdeq_subfilter_1125`, `fdeq_slice` and `fdeq_slice_1125`. Release 1.3 is
tree `e02ca91` (run r19), 1.2 tree `e417116` (run r18), 1.1 tree `29f935e` (run r15) and 1.0 tree `f83d0cb` (run
r11). Releases are named by their trees; the repository holds no tags.

Release 1.4 changes these things against 1.3:

- `rtl/`, `tb/` and `model/` hold the `OUT_SAT` change, and the bench's twelve runs, mutants and coverage run on
  them at every level. The ECO levels `fdeq_slice_eco_sat` and `fdeq_slice_eco_sat_1125` are retired; the ECO
  scripts stay, driven by `ECO_PATCH`, for a later change.
- Spare cells: 12 groups of 13 RVT cells in each partition and 25 at the top, 949 cells in all, with every logic cell
  within 25 um of a whole group and 11 groups within 25 um of `u_ctrl` and the combiner's hub registers (Plan, Spare
  cells and release 1.4). Their inputs are tied low, their outputs open, their flip-flops clock-tree sinks on no scan
  chain, and no repair, tree or fill step touches them. `make check-spares` checks them.
- Every pin of both levels is placed from release 1.3's abstract, and sign-off holds each level's new abstract to
  release 1.3's, committed as the interface views in `views/`, byte for byte.
- The layer capacitances are fitted again at 0.001 fF/um; every layer of the routed partition is within 5%.
- The top's global routing chooses layers without timing, its repairs aim for 20 ps of setup, and the nets to the
  partitions' clock pins are routed at default spacing.
- The scan chains are stitched again by placement, so a tester's patterns of 1.3 must be made again (Integration,
  Release 1.4).
- The hand-off manifest's own SHA-256 stands in `MANIFEST.sha256`, and `make check-handoff` reads it and holds each
  level to its full set of views. Its timing comparison runs in OpenROAD, the timer of sign-off.
- The Interface gives the core edge that serves a register access, and what a `STATUS` read returns against a clear
  in the same phase.

In r20 all four levels went through sign-off with the release bars and ended in SIGNOFF PASS with nothing pending,
`rebuilt` holding both abstracts to release 1.3's. Every own check passed, and so did the hand-off check. The
figures below are release 1.4's, from r20, beside release 1.3's from r19, and `runs/` holds the run table, the
records and sign-off's recorded figures in `signoff.csv`.

| Target | Limit | 1.0625 GHz (941 ps), r20 (r19) | 1.125 GHz (888 ps), r20 (r19) |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | partition +59.8 (+61.2) ps, top +72.0 (+73.8) ps | partition +41.2 (+42.7) ps, top +19.0 (+20.8) ps |
| Hold at FF (and SS), 8 ps uncertainty | slack >= 0 | partition +9.1 (+8.1) ps, top +9.0 (+9.5) ps | the same |
| Flat timing across both levels, func and shift, SS and FF | slack >= 0 | setup +76.6 (+70.8) ps, hold +2.1 (+8.6) ps | setup +36.6 (+19.3) ps, hold +2.1 (+8.6) ps |
| Throughput | 256 cycles a block | 256 (`FIGURE cycles_per_block`) | 256 |
| Error pins to tap written | at most 8 cycles | 5 cycles (`make check-latency`) | 5 cycles |
| SLVT share | at most 35% a level | partition 21.1% (22.3%), top 8.8% (7.1%) | the same layout |
| Static IR drop, each level's share, at SS / TT / FF | 1.0% a level | top 0.70 / 0.66 / 0.67%, partition 0.60 / 0.61 / 0.65% | top 0.73 / 0.70 / 0.70%, partition 0.64 / 0.64 / 0.69% |
| Static IR drop, both levels added, worst corner | 2% per rail | VSS 1.30% at SS (VDD 1.21%) | VDD 1.37% at SS (1.26%) |
| Workload power of the stream, SS / TT / FF | | 91.31 / 95.94 / 104.92 mW a slice | 94.87 / 99.82 / 109.35 mW a slice |
| Partition outline (locked goal) | at most 5,153 um2 | 100.44 x 51.30 um = 5,152.6 um2 | the same |
| Top outline (locked goal) | at most 32,515 um2 | 212.76 x 152.82 um = 32,514.0 um2 | the same |
| Top channels | at most 12 um | 11.88 um | the same |
| Pins and abstracts against release 1.3 | equal | both levels' abstracts byte for byte (`rebuilt`) | the same layout |
| Global-route overflow | none | partition 0, top 1 gcell edge of 1 track (r19: 3 and 2) | the same layout |
| Spare groups, logic within 25 um of a whole group | every cell | 12 and 25 groups, worst cell 22.6 um and 21.4 um (`make check-spares`) | the same layout |
| Layer RC against OpenRCX, routed partition | 10% per layer (5% after a fit) | worst -3.9% (M2), total -0.5% (r19: +8.9%, +2.4%) | measured at 888 ps |
| 100 worst setup paths, estimate against OpenRCX | 5% | worst +3.19% (+3.23%) | measured at 888 ps |
| M7 against OpenRCX, routed top | 10% | +17.3% (r19: -1.3%), missed | measured at 888 ps |
| Stage margins, 100 worst endpoints | cover the loss to routing | 142 / 141 / 115 / 48 / 6 ps from synthesis to global route (`make stage-margins`) | measured at 888 ps |
| Mutants caught, all and control (bars 85% and 70%) | | partition 86.7% and 70.0%, top 96.7% and 95.0% | the same RTL |
| Hand-off timing against sign-off (`make check-handoff`) | 1 ps; model 2 ps | 110 items pass, both grades, both levels | |
| Cells | about 97,000 placed | 46,089 placed, 949 of them spares; see Size | |

The static drop of each level is the worse of its two rails. The hold margins, setup at 888 ps and drops that moved
against r19 are explained in the run record r20.

### Size

The figures of r20 count different things:

| Figure | Count | What it holds |
|---|---|---|
| Sign-off's cells of all levels | 33,406 | the logic cells of synthesis, buffers and ties aside: 3,074 at the top and 7,583 in each of the four partitions |
| Placed cells | 46,089 | every standard cell of the final layouts, clock-tree, repair and hold buffers and spares included: 7,401 at the top and 9,672 in each partition |
| Spare cells | 949 | 25 groups of 13 at the top (325) and 12 in each partition (156), counted in the placed cells above |
| Standard-cell area | 6,264.1 um2 | 925.51 um2 at the top and 1,334.65 um2 in each partition, taps and fill aside; the spares take 44.47 and 21.35 um2 of these |

The twelve SRAMs are counted in none of these. The slice holds no logic beyond its function, and synthesis gives
about 7,600 cells a partition and 3,100 at the top, against the 22,000 and 9,000 of the estimate. `LANES` is already
2, the largest allowed. The plan (section Sizes) gives the counts and why the floorplans are sized from them.

### Closed and open

Closed: the specification, reference model, RTL and testbench (twelve runs at every level and both periods, mutants
and coverage at both levels), constraints by mode and grade, the restricted platform, the layer RC fitted again and
correlated on the routed partition, stage margins at 888 ps, both levels placed, routed and merged to GDS with every
flop but the spares on a scan chain, spare cells at both levels with their check, release 1.3's pins kept and held
by sign-off, flat timing at both grades, every own check, sign-off with the release bars at all four levels, the
hand-off views with both grades' constraints and the checksums, and their check, workload power and static drop of
the stream at SS, TT and FF of both grades (`make power-corners`), and the integration notes.

Open, and not sign-off items:

- The top's global routing ends with one gcell edge one track over its adjusted capacity, at the west corner of the
  south channel's mouth, where the raw tracks are still free; the detailed router ends clean. Three attempts
  (spare groups moved out of the mouth, the nets to the partitions' clock pins at default spacing, global routing
  without timing) took it from four edges to one (run record r20).
- M7's estimated capacitance at the top is 17.3% above extraction (r20), beyond the 10% that the requirements set
  for the partition's layers, though it passed at -1.3% on release 1.3's top. The detailed router moves runs
  between M3, M5 and M7 that global routing gave other layers, so a fitted value would not hold from layout to
  layout. M7 is about 2% of the top's capacitance. `make release` reports the miss and goes on.
- Flat hold at FF is +2.1 ps, at the error input registers, against +8.6 ps in r19. Hold repair brings those port
  registers to its 10 ps margin in the top alone, and flat timing reads ports against a reference register 8 ps
  earlier (run record r20).
- The top has 25 spare groups where the plan first asked for about 20, so that each bank gap keeps a group within
  reach when one is used; they take 5.2% of the top's cell area against the 4% planned.
- Chains were stitched anew, so a tester's patterns of release 1.3 fail; the chains' ports, clocks and lengths are
  unchanged.
- The ECO handles changed and added registers; a change that removes a register or changes a clock is refused by
  the script, not patched.
- The placed size is less than half of the 97,000 cells that the requirements estimate (see Size).
- The partition's control mutants are caught at exactly the bar of 70%. Its six control survivors change no
  register (test plan, Mutants), and only a change to the RTL could raise the figure.
- Timing and power through `fakeram_256x64` rest on its typical-only view and are estimates.

Nothing stands in a pending list.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs sign-off of the sources at all four levels (lock, design
and bench at both grades, coverage and mutants at 1.0625 GHz, since the RTL is the same), the partition through
placement with its setup, floorplan, clock-cell and SLVT checks, the equivalence proof of that netlist, the
partition to its views with the scan, reset and latency checks, the top through placement with its floorplan
check, the spare check of both placed levels, and the early sign-off of both levels, all in `build/ci`. It took
13.8 minutes on a clean clone of tree `0cdef4c`.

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
| `eco-source`, `eco-fdeq_slice` | with `ECO_PATCH` naming a patch under `eco/`, the patched copy of `rtl/`, `tb/` and `model/` and the ECO of the routed top (Implementation flow, ECO of the top); release 1.4 has none |
| `views-fdeq_slice`, `interface-views` | the top's abstract; each level's interface view, which sign-off compares with `views/` |
| `signoff` | both levels to GDS, the whole sign-off runs of all four levels with the release bars, and the own checks |
| `release` | `signoff`, then `power-corners`, `handoff`, `check-handoff`, `stage-margins` and `check-rc-top`, for a clean checkout |
| `handoff`, `check-handoff` | the hand-off views of both levels in `build/handoff`, and their check |
| `power-corners` | sign-off's power and IR checks again at SS and FF of both grades, and both levels' drops added |
| `ci` | the test command |
| `check-floorplan-*`, `check-setup-*`, `check-clock-cells-*`, `check-slvt-*` | floorplan, constraint, clock-cell and SLVT checks |
| `check-spares-*`, `check-spares-fault`, `check-spares-mark-fault` | spare groups, their reach, clocks, ties and marks, and the pool of free spares; the same check on a copy of the top without one group, and on one with a free spare's mark cleared |
| `check-scan`, `check-reset`, `check-latency` | scan shift through every chain, four-state reset, error-to-tap latency |
| `check-spares-fdeq_slice-eco`, `check-scan-fdeq_slice-eco` | the spare and scan checks on the top after a metal-only ECO, with chain 8 two flops longer |
| `check-masks`, `check-masks-fault` | the layers that differ between the released and the ECO'd top's GDS, only metal and via allowed; the same check on a copy with one cell moved |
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
