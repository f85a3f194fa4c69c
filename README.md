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

Release 1.5 is tree `57db211`, and run r21 rebuilt it from a clean checkout with an empty build folder and an empty
home by `make release`. It adds `STATUS` bit 12 `OUT_SAT_X` and bit 13 `OUT_SAT_Y`, which tell software which
output polarization clamped, as a change of release 1.4's top in metal and via masks alone, made on the spare cells
that 1.4 placed (Plan, Metal-only ECO of release 1.4). `rtl/`, `tb/` and `model/` stay release 1.4's, and make
rebuilds 1.4's layouts to r20's DEFs. The change is `eco/polsat.patch`, which make applies to a copy of `rtl/`,
`tb/`, `model/` and `doc/`, and the copy's `doc/interface.rst` is release 1.5's Interface. The ECO'd top is signed off
at both grades as `fdeq_slice_eco_polsat` and `fdeq_slice_eco_polsat_1125`, beside the four levels of 1.4, so
release 1.5 is signed off at six levels. Release 1.4 is tree `0cdef4c` (run r20), 1.3 tree `e02ca91` (run r19),
1.2 tree `e417116` (run r18), 1.1 tree `29f935e` (run r15) and 1.0 tree `f83d0cb` (run r11). Releases are named by
their trees; the repository holds no tags.

Release 1.5 changes these things against 1.4:

- Two sticky bits in `STATUS`, set at `OUT_SAT`'s edge by a clamp of their own output, W1C with a set winning over a
  clear at the same edge, reset by the core reset. They name the combiner's outputs, not its inputs. No port, port
  cycle or other register changes, and the partitions are untouched.
- `make eco-fdeq_slice` finds the signals that the change reads among the routed top's nets, maps the new logic onto
  the spare kinds, connects it to free spares near the pins that it joins, stitches the two new flops into chain 8
  and routes the changed nets again. No cell is added, removed, sized or moved, and sign-off's `[frozen]` table
  holds base layers, placement, ports, pins, pin order, outline and clock tree to the rebuilt 1.4 top.
- The spare and scan checks tell used spares from free ones in the netlist, and a mask list compares the two tops'
  GDS layer by layer (`make check-masks`).
- Chain 8 grows from 806 to 808 flops, so a tester's 1.4 patterns for it must be made again (Integration notes,
  Release 1.5).

In r21 all six levels went through sign-off with the release bars and ended in SIGNOFF PASS with nothing pending.
Release 1.4's levels were rebuilt to r20's DEFs, so their figures are r20's again. The table gives the ECO'd top's
figures from r21 beside release 1.4's top from r20, and the partition's, which the change leaves as it was.
`runs/` holds the run table, the records and sign-off's recorded figures in `signoff.csv`.

| Target | Limit | 1.0625 GHz (941 ps), r21 (r20) | 1.125 GHz (888 ps), r21 (r20) |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | partition +59.8 (+59.8) ps, top +72.0 (+72.0) ps | partition +41.2 (+41.2) ps, top +19.0 (+19.0) ps |
| Hold at FF (and SS), 8 ps uncertainty | slack >= 0 | partition +9.1 (+9.1) ps, top +8.9 (+9.0) ps | the same |
| Flat timing across both levels, func and shift, SS and FF | slack >= 0 | setup +77.1 (+76.6) ps, hold +0.9 (+2.1) ps | setup +37.8 (+36.6) ps, hold +0.9 (+2.1) ps |
| Throughput | 256 cycles a block | 256 (`FIGURE cycles_per_block`) | 256 |
| Error pins to tap written | at most 8 cycles | 5 cycles (`make check-latency-eco`) | 5 cycles |
| SLVT share | at most 35% a level | partition 21.1%, top 8.8%, as r20 | the same layout |
| Static IR drop, each level's share, at SS / TT / FF | 1.0% a level | top 0.70 / 0.66 / 0.67%, partition 0.60 / 0.61 / 0.65%, as r20 | top 0.73 / 0.70 / 0.70%, partition 0.64 / 0.64 / 0.69%, as r20 |
| Static IR drop, both levels added, worst corner | 2% per rail | VSS 1.30% at SS (1.30%) | VDD 1.37% at SS (1.37%) |
| Workload power of the stream, SS / TT / FF | | 91.32 / 95.95 / 104.94 mW a slice (91.31 / 95.94 / 104.92) | 94.88 / 99.83 / 109.36 mW a slice (94.87 / 99.82 / 109.35) |
| Partition outline (locked goal) | at most 5,153 um2 | 100.44 x 51.30 um = 5,152.6 um2 | the same |
| Top outline (locked goal) | at most 32,515 um2 | 212.76 x 152.82 um = 32,514.0 um2 | the same |
| Top channels | at most 12 um | 11.88 um | the same |
| Pins and abstracts against release 1.3 | equal | both levels' abstracts byte for byte (`rebuilt`), ECO'd top too | the same layout |
| Global-route overflow | none | partition 0, top 1 gcell edge of 1 track, as r20 (the ECO routes incrementally) | the same layout |
| Spare groups, logic within 25 um of a group | every cell | 12 and 25 groups, worst cell 22.6 um and 21.4 um (`make check-spares`) | the same layout |
| Layer RC against OpenRCX, routed partition | 10% per layer (5% after a fit) | worst -3.9% (M2), total -0.5%, as r20 | measured at 888 ps |
| 100 worst setup paths, estimate against OpenRCX | 5% | worst +3.19%, as r20 | measured at 888 ps |
| M7 against OpenRCX, routed release top | 10% | +17.3% (r20: +17.3%), missed; the ECO'd top was not correlated | measured at 888 ps |
| Stage margins, 100 worst endpoints | cover the loss to routing | 142 / 141 / 115 / 48 / 6 ps from synthesis to global route, as r20 (`make stage-margins`) | measured at 888 ps |
| Mutants caught, all and control (bars 85% and 70%) | | partition 86.7% and 70.0%, ECO'd top 96.7% and 95.0% | the same RTL |
| Hand-off timing against sign-off (`make check-handoff`) | 1 ps; model 2 ps | 178 items pass, both grades, three levels (partition, release 1.4's top, ECO'd top); r20: 110 items, two levels | |
| Cells | about 97,000 placed | 46,089 placed, 949 of them spares (33 used at the top); see Size | |

The static drop of each level is the worse of its two rails. Flat hold moved from +2.1 to +0.9 ps at the same
error input register (`north_data_q[20]`): its clock and required times are equal, and the data from the pin
arrives 1.2 ps earlier. No net of that path is among those that the ECO connected, but the detailed router also
moves wires beside the nets that it routes again, and the path's extracted load changed with them (run record r21).

### The ECO, run r21

| Figure | r21 |
|---|---|
| Cells added, removed, resized, moved | 0, 0, 0, 0 (sign-off's goals) |
| Nets changed (sign-off), nets routed again (ECO stage) | 64, 60 |
| Spares used, by kind | 33: 10 NOR2, 7 INV, 7 NAND2, 2 AOI22, 2 SDFH (the two flags) and 5 BUFx2 that drive legs over 30 um; no OAI22 or XOR2 |
| Pool left | 292 of 325: SDFH 48, INV 43, NAND2 43, NOR2 40, AOI22 23, OAI22 25, XOR2 25, BUF 20; 19 whole groups, 5 of them within 25 um of the hub |
| Masks changed (`make check-masks`) | M2, M3, M4, M5, M6, M7 and V1 to V6; every base layer equal |
| Chain 8 | 806 flops before, 808 after; the new flops are stitched ahead of `u_ctrl.hub_block_step_q[14]` |
| Worst setup through the new cells, SS, 888 ps | +121.2 ps, `hub_sum_q[119]` to `OUT_SAT_Y` |
| Worst hold through the new cells, FF, func and shift | +30.4 ps, the new flop into its chain neighbour |
| Read path of the new bits, before routing | `hub_response_rdata_q[12]` +208.5 to +149.3 ps, `[13]` +206.7 to +154.1 ps |

### Size

The figures of r20, which the rebuild of r21 gives again, count different things:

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

Closed: the specification, reference model, RTL and testbench of release 1.4 with release 1.5's change as a patch
(twelve bench runs at every level and both periods, the last of them `out_sat` followed by `pol_sat` at the ECO
levels, mutants and coverage at the partition, the top and the ECO'd top), constraints by mode and grade, the
restricted platform, the layer RC correlated on the routed partition, stage margins at 888 ps, both levels placed,
routed and merged to GDS with every flop but the free spares on a scan chain, spare cells at both levels with their
check, release 1.3's pins kept and held by sign-off, the metal-only ECO with its frozen table and goals, the mask
list, flat timing at both grades, every own check, sign-off with the release bars at all six levels, the hand-off
views with both grades' constraints and the checksums, and their check, workload power and static drop of the
stream at SS, TT and FF of both grades (`make power-corners`), and the integration notes.

Open, and not sign-off items:

- Review row M1 asks that a tap which slows a path into `east_data_q` or `hub_out_sat_q` go through a spare buffer
  beside its driver. No tap does: the taps slow `hub_out_sat_q` by 20.3 ps (to +239.7 ps before routing) and leave
  `east_data_q` unchanged, and the groups beside the hub drivers hold one BUFx2 each, which the legs take. The ECO
  inserts no shift hold buffer on its own either; it reports shift hold (+21.0 ps before routing, +30.4 ps routed).
- Review row M4's failing case as written, real crossed taps of 8192, cannot clamp, because such a tap is a gain of
  exactly 1. The bench uses crossed taps of 8192 + 8192j and checks that real taps of 8192 set nothing.
- The bench's `pol_sat` runs chained after `out_sat` in one run, because the design check allows twelve runs.
- Release 1.5's Interface is the patched copy (`make eco-source` writes it to
  `build/fdeq_slice_eco_polsat/source/doc/interface.rst`); `doc/interface.rst` in the repository stays release
  1.4's, as the change is made as a patch.
- After the ECO, 5 whole spare groups (79 gates, 18 `clk` flops) are left within 25 um of the hub, against 11.
  The plan's 11 groups within reach include the `pclk` group g25, so the `clk` pool was 10 groups and 20 flops.
- The top's global routing ends with one gcell edge one track over its adjusted capacity, at the west corner of the
  south channel's mouth, where the raw tracks are still free; the detailed router ends clean (run record r20).
- M7's estimated capacitance at the top is above extraction by more than the 10% that the requirements set for the
  partition's layers (+17.3% in r21 on release 1.4's top). A fitted value would not hold from layout to layout (run record r20).
- Flat hold at FF is +0.9 ps on the ECO'd top and +2.1 ps on release 1.4's, at the error input registers, where hold
  repair in the top alone leaves its 10 ps margin (run records r20 and r21).
- The top has 25 spare groups where the plan first asked for about 20; they take 5.2% of the top's cell area.
- Chain 8 grows by two flops, so a tester's 1.4 patterns for it must be made again.
- A functional ECO that removes a register or changes a clock is refused by the scripts, not patched.
- The placed size is less than half of the 97,000 cells that the requirements estimate (see Size).
- The partition's control mutants are caught at exactly the bar of 70%.
- Timing and power through `fakeram_256x64` rest on its typical-only view and are estimates.

Nothing stands in a pending list.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs sign-off of the sources at all four levels (lock, design
and bench at both grades, coverage and mutants at 1.0625 GHz, since the RTL is the same), the partition through
placement with its setup, floorplan, clock-cell and SLVT checks, the equivalence proof of that netlist, the
partition to its views with the scan, reset and latency checks, the top through placement with its floorplan
check, the spare check of both placed levels, and the early sign-off of both levels, all in `build/ci`. It also
applies the ECO's patch and runs lock, design and bench at both ECO levels. It took 16.3 minutes on a clean clone of
tree `60d61de`.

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
| `eco-source`, `eco-fdeq_slice` | the patched copy of `rtl/`, `tb/`, `model/` and `doc/` (`ECO_PATCH`, by default `eco/polsat.patch`), and the metal-only ECO of the routed top on its spares (`ECO_CHANGE`, by default `eco/polsat.json`) |
| `eco-timing-fdeq_slice`, `eco-paths-fdeq_slice` | slack before and after at the endpoints that the ECO's taps feed; worst paths through the used spares |
| `eco-checks`, `eco-place-fdeq_slice` | the own checks of the ECO'd top; release 1.3's placement ECO |
| `views-fdeq_slice`, `interface-views` | the top's abstract; each level's interface view, which sign-off compares with `views/` |
| `signoff` | both levels to GDS, the ECO'd top, the whole sign-off runs of all six levels with the release bars, and the own checks |
| `release` | `signoff`, then `power-corners`, `handoff`, `check-handoff`, `stage-margins` and `check-rc-top`, for a clean checkout |
| `handoff`, `check-handoff` | the hand-off views of both levels in `build/handoff`, and their check |
| `power-corners` | sign-off's power and IR checks again at SS and FF of both grades, and both levels' drops added |
| `power-breakdown`, `window-power`, `window-map` | a sign-off run's power by class (`POWER_RUN`); the power of a window of a bench run on the routed netlists (`WINDOW_TEST`, `WINDOW_FROM_NS`, `WINDOW_TO_NS`, `WINDOW_GRADE`); the stream's and the APB's changes of a bench run, to choose windows by |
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
