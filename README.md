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

Release 1.6 is tree `99f94ee`, and run r22 rebuilt it from a clean checkout with an empty build folder and an empty
home by `make release`. It lays both levels out anew with release 1.5's function in the RTL and gates every memory's
clock by its own access, which takes 5.86 mW (6.1%) off the slice's stream power at TT at 941 ps and 6.22 mW at
888 ps (Plan, Power recovery: release 1.6). The levels are again `fdeq_subfilter`, `fdeq_subfilter_1125`,
`fdeq_slice` and `fdeq_slice_1125`, one layout each signed off at both grades, and the ECO levels of release 1.5
are gone. Release 1.5 is tree `57db211` (run r21), 1.4 tree `0cdef4c` (run r20), 1.3 tree `e02ca91` (run r19), 1.2
tree `e417116` (run r18), 1.1 tree `29f935e` (run r15) and 1.0 tree `f83d0cb` (run r11). Releases are named by their
trees; the repository holds no tags.

Release 1.6 changes these things against 1.5:

- `STATUS` bits 12 and 13 (`OUT_SAT_X`, `OUT_SAT_Y`) are now in the RTL and the Interface, as release 1.5's patch
  made them, and come from synthesis. The bench and the model are release 1.5's.
- Each of the 12 memories has its own clock gate (ICGx8DC, SLVT) in the memory wrapper, enabled by the memory's
  chip enable, forced on by `scan_en` alone and with no reset force-on. The wrapper asserts that the memory is
  clocked in exactly the cycles that access it, and sign-off's fault `memory_gate_open` holds that assertion in
  place. No port cycle, register or read value changes.
- Both levels' tree steps hang each memory's gate on the register tree ahead of the leaf buffers and report the
  memories' clock arrivals (`flow/scripts/memory_clock_report.tcl`). The top puts one BUFx16f ahead of each
  partition's clock pin, so that the partitions' registers are clocked with the top's on average, which took flat
  hold at the error input registers from +5.4 to +14.9 ps on release 1.6's layouts.
- Both levels keep release 1.3's pins exactly (`rebuilt`), so a chip takes 1.6 in 1.5's place. The chains were
  stitched anew, so a tester's patterns of 1.5 must be made again.

In r22 all four levels went through sign-off with the release bars and ended in SIGNOFF PASS with nothing pending.
The table gives r22's figures beside release 1.5's (run r21, the ECO'd top and release 1.4's partition). `runs/`
holds the run table, the records and sign-off's recorded figures in `signoff.csv`.

| Target | Limit | 1.0625 GHz (941 ps), r22 (r21) | 1.125 GHz (888 ps), r22 (r21) |
|---|---|---|---|
| Stream power at TT (goal) | 91.1 mW at 941 ps, 94.8 mW at 888 ps | 90.09 mW (95.95) | 93.61 mW (99.83) |
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | partition +55.1 (+59.8) ps, top +99.1 (+72.0) ps | partition +36.6 (+41.2) ps, top +53.9 (+19.0) ps |
| Hold at FF (and SS), 8 ps uncertainty | slack >= 0 | partition +8.9 (+9.1) ps, top +6.3 (+8.9) ps | the same |
| Flat timing across both levels, func and shift, SS and FF | hold at least 5 ps | setup +86.3 (+77.1) ps, hold +6.6 (+0.9) ps | setup +33.3 (+37.8) ps, hold +6.6 (+0.9) ps |
| Flat hold at the error input registers, FF | | +14.9 (+0.9) ps | +14.9 (+0.9) ps |
| Throughput | 256 cycles a block | 256 (`FIGURE cycles_per_block`) | 256 |
| Error pins to tap written | at most 8 cycles | 5 cycles (`make check-latency`) | 5 cycles |
| SLVT share | at most 35% a level | partition 20.7% (21.1%), top 7.5% (8.8%) | the same layout |
| Static IR drop, each level's share, at SS / TT / FF | 1.0% a level | top 0.77 / 0.75 / 0.77%, partition 0.62 / 0.62 / 0.67% (r21: top 0.70 / 0.66 / 0.67%) | top 0.81 / 0.79 / 0.81%, partition 0.66 / 0.65 / 0.70% (r21: top 0.73 / 0.70 / 0.70%) |
| Static IR drop, both levels added, worst corner | 2% per rail | VSS 1.44% at FF (1.30%) | VSS 1.52% at FF (1.37%) |
| Workload power of the stream, SS / TT / FF | | 85.47 / 90.09 / 99.10 mW a slice (91.32 / 95.95 / 104.94) | 88.68 / 93.61 / 103.17 mW a slice (94.88 / 99.83 / 109.36) |
| Partition outline (locked goal) | at most 5,153 um2 | 100.44 x 51.30 um = 5,152.6 um2 | the same |
| Top outline (locked goal) | at most 32,515 um2 | 212.76 x 152.82 um = 32,514.0 um2 | the same |
| Pins and abstracts against release 1.3 | equal | both levels' abstracts byte for byte (`rebuilt`) | the same layout |
| Global-route overflow | none | partition 0, top 2 gcell edges of 1 track each (r21: 1) | the same layout |
| Spare groups, logic within 25 um of a whole group | every cell | 12 and 25 groups, worst cell 22.8 um and 21.5 um (`make check-spares`) | the same layout |
| Layer RC against OpenRCX, routed partition | 10% per layer (5% after a fit) | worst -2.8% (M6), total +0.8%, after a new fit (r21: -3.9%) | measured at 888 ps |
| 100 worst setup paths, estimate against OpenRCX | 5% | worst +3.62% (r21: +3.19%) | measured at 888 ps |
| M7 against OpenRCX, routed top | 10% | +40.8% (r21 on release 1.4's top: +17.3%), missed | measured at 888 ps |
| Stage margins, 100 worst endpoints | cover the loss to routing | 187 / 176 / 143 / 46 / 8 ps from synthesis to global route (r21: 142 / 141 / 115 / 48 / 6 ps) (`make stage-margins`) | measured at 888 ps |
| Mutants caught, all and control (bars 85% and 70%) | | partition 90.0% and 70.0%, top 96.7% and 95.0% | the same RTL |
| Hand-off timing against sign-off (`make check-handoff`) | 1 ps; model 2 ps | 110 items pass, both grades, two levels (r21: 178 items, three levels) | |
| Cells | about 97,000 placed | 45,506 placed, 949 of them spares, none used; see Size | |

The static drop of each level is the worse of its two rails. The top's drop rose although its power fell: its worst
node moved from a repair buffer in the spine's upper rows west of the hub (VDD, 4.64 mV in r21) to a clock leaf buffer
at the spine's west end, (7.6, 91.0) um (VSS, 5.26 mV at TT). The top's worst hold at FF, +6.3 ps, is an APB input
(`apb_pwdata[15]` into `u_apb_regs.south_wdata_q[15]` on `pclk`). Flat timing's worst hold, +6.6 ps, is at the same register.

### Power

Sign-off's power of the stream window at TT by class (`make power-breakdown`), for the whole slice with its four
partitions, and the project's own figures on windows of other bench runs (`make window-power`), in mW:

| Class | 941 ps, r21 | 941 ps, r22 | 888 ps, r21 | 888 ps, r22 |
|---|---|---|---|---|
| Memory clock pins | 34.31 | 28.41 | 36.36 | 30.11 |
| Memory access and leakage | 1.72 | 1.72 | 1.74 | 1.73 |
| Allowance of the limits, 2.5 mW a memory | 30.00 | 30.00 | 30.00 | 30.00 |
| Clock tree | 3.49 | 3.61 | 3.70 | 3.83 |
| Flip-flops | 9.84 | 9.86 | 10.44 | 10.47 |
| Hold buffers | 1.45 | 1.39 | 1.54 | 1.48 |
| Other combinational cells | 15.05 | 15.01 | 15.96 | 15.91 |
| Leakage of the cells | 0.10 | 0.10 | 0.10 | 0.10 |
| Stream, sign-off's power_mw | 95.95 | 90.09 | 99.83 | 93.61 |
| Stream with the update frozen (HOLD), own script | 86.64 | 69.52 | 89.94 | 71.80 |
| Clocked with no stream and no error, own script | 82.67 | 48.40 | 85.87 | 49.55 |

The memories' clock pins give the saving in the stream: the history's two idle banks are no longer clocked. With the
update frozen each partition's idle tap bank stops too, and with no stream all twelve memories do, which is 34.3 mW
at 941 ps. The hold buffers fell from 1,208 to 1,111 in the partition and from 823 to 822 at the top, 0.06 mW, and
the clock tree rose by 0.12 mW with the gates and the buffers ahead of the partitions' clock pins. The frozen window
is two HOLD blocks of the bench run `modes` (512 cycles), the idle window 300 cycles of the bench run `review` with
no stream, no error and no APB transfer; both windows were measured on release 1.5's layouts rebuilt from its tree
(whose sign-off power equals run r21's) and on run r22's layouts, and the script read the stream window within 0.15%
of sign-off on both. The memory's view charges every clock edge alike, enabled or not, and a compiled memory draws
much less on an edge with its enable low than on an access, so these savings rest on the memory's typical-only view
and are estimates. What a compiled memory still saves is its clock pin and the leaf of the tree that drives it.

### Size

The figures of r22 count different things:

| Figure | Count | What it holds |
|---|---|---|
| Sign-off's cells of all levels | 33,342 | the logic cells of synthesis, buffers and ties aside: 3,090 at the top and 7,563 in each of the four partitions |
| Placed cells | 45,506 | every standard cell of the final layouts, clock-tree, repair and hold buffers and spares included: 7,490 at the top and 9,504 in each partition |
| Spare cells | 949 | 25 groups of 13 at the top (325) and 12 in each partition (156), counted in the placed cells above |
| Standard-cell area | 6,231.2 um2 | 934.83 um2 at the top and 1,324.08 um2 in each partition, taps and fill aside |

The twelve SRAMs are counted in none of these. The slice holds no logic beyond its function, and synthesis gives
about 7,600 cells a partition and 3,100 at the top, against the 22,000 and 9,000 of the estimate. `LANES` is already
2, the largest allowed. The plan (section Sizes) gives the counts and why the floorplans are sized from them.

### Closed and open

Closed: the specification, reference model, RTL and testbench with release 1.5's function (twelve bench runs at
every level and both periods, mutants and coverage at the partition and the top), the memory clock gates with their
assertion and sign-off fault, constraints by mode and grade, the restricted platform, the layer RC measured on the
routed partition, stage margins at 888 ps, both levels placed, routed and merged to GDS with every flop but the free
spares on a scan chain, spare cells at both levels with their check, release 1.3's pins kept and held by sign-off,
flat timing at both grades with at least 5 ps of hold, every own check, sign-off with the release bars at all four
levels, the power goals at both grades, the hand-off views with both grades' constraints and the checksums, and
their check, workload power and static drop of the stream at SS, TT and FF of both grades (`make power-corners`),
the power breakdown and the frozen and idle figures, and the integration notes.

Open, and not sign-off items:

- The top's global routing ends with two gcell edges one track over their adjusted capacity (one in r21); the
  detailed router ends clean.
- M7's estimated capacitance at the top is above extraction by more than the 10% that the requirements set for the
  partition's layers (+40.8% in r22 against +17.3% on release 1.4's top in r21; `check-rc-top`, which the release
  reports and passes over). A fitted value would not hold from layout to layout (run record r20).
- The wrapper's assertion is off while the wrapper's own test enable is high, so a gate held open through that
  input alone passes the bench (Test plan, Release 1.6). Sign-off's mutants check runs without assertions, so a
  mutant on a gate's enable takes no part in its figures; the fault `memory_gate_open` stands for it.
- The chains were stitched anew, so a tester's patterns of release 1.5 must be made again.
- The top's static drop rose from 0.70 to 0.77% at SS at 941 ps (and both levels added, at the worst corner, from
  1.30 to 1.44%) although its power fell, because its worst node moved to a clock leaf buffer at the spine's west end. Both stay
  within their shares.
- The partition's hold buffers fell from 1,208 to 1,111, but the layer fit changed with the gating, so r22 does not
  show how much of that the gating gave.
- The RC check compares each extracted path with the estimate's worst path through the same pins, which can be the
  other edge. On the second layout of release 1.6 this put a path at -6.08% that reads -4.1% edge for edge
  (correlation document, Release 1.6).
- The top has 25 spare groups where the plan first asked for about 20; they take 5.2% of the top's cell area.
- A functional ECO that removes a register or changes a clock is refused by the scripts, not patched.
- The placed size is less than half of the 97,000 cells that the requirements estimate (see Size).
- The partition's control mutants are caught at exactly the bar of 70%.
- Timing and power through `fakeram_256x64` rest on its typical-only view and are estimates, and so is the saving
  of the memory clock gates.

Nothing stands in a pending list.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs sign-off of the sources at all four levels (lock, design
and bench at both grades, coverage and mutants at 1.0625 GHz, since the RTL is the same), the partition through
placement with its setup, floorplan, clock-cell and SLVT checks, the equivalence proof of that netlist, the
partition to its views with the scan, reset and latency checks, the top through placement with its floorplan
check, the spare check of both placed levels, and the early sign-off of both levels, all in `build/ci`. It took
16.0 minutes on a clean clone of tree `733fcdf`.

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
| `signoff` | both levels to GDS, the whole sign-off runs of all four levels with the release bars, and the own checks |
| `release` | `signoff`, then `power-corners`, `handoff`, `check-handoff`, `stage-margins` and `check-rc-top`, for a clean checkout |
| `handoff`, `check-handoff` | the hand-off views of both levels in `build/handoff`, and their check |
| `power-corners` | sign-off's power and IR checks again at SS and FF of both grades, and both levels' drops added |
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
