# Newlyn-FDEQ

Newlyn-FDEQ is one slice of the frequency-domain 2x2 MIMO equalizer of a long-haul coherent DSP, implemented from
RTL to GDS in ASAP7 at 1.0625 GHz. A slice owns 512 frequency bins. It multiplies every bin of the two input
polarizations by its 2x2 matrix of complex taps, and adapts the taps from the error spectrum that the transform
block returns three blocks later. It is built in two levels: the sub-filter partition `fdeq_subfilter`, hardened
once and placed four times, and the top `fdeq_slice` with the ingress, history ring, error ingress, combiner and
APB control. Twelve `fakeram_256x64` SRAMs hold the taps (eight) and the history (four).

![fdeq_slice layout: four partitions around the spine](runs/fdeq_slice.png)

## Status

Both levels pass sign-off: the whole sign-off run of the partition (run r07) and of the top (run r08) each end in
SIGNOFF PASS, and every own check passes. The RTL is frozen at commit `c0addba`. A rebuild of both levels from a
clean checkout by `make signoff` (run r09, tree `013d068`) passed sign-off at both levels and every own check,
within 2% of the recorded figures. The figures below are from the runs named in the run table in `runs/`,
where `signoff.csv` holds sign-off's recorded figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 941 ps | partition +15.4 ps, top +59.9 ps | r07, r08 |
| Hold at FF (and SS), 8 ps uncertainty | slack >= 0 | partition +10.7 ps, top +9.1 ps | r07, r08 |
| Flat timing across both levels, func and shift, SS and FF | slack >= 0 | setup +11.6 ps, hold +10.0 ps | r08 |
| Throughput | 256 cycles a block | 256 (`FIGURE cycles_per_block`) | r08 |
| Error pins to tap written | at most 8 cycles | 5 cycles (`make check-latency`) | r08 |
| SLVT share | at most 35% a level | partition 14.3%, top 6.9% | r07, r08 |
| Static IR drop, each level's share | 1.0% a level | partition 0.33%, top 0.79% | r07, r08 |
| Static IR drop, both levels added | 2% per rail | VDD 1.09%, VSS 1.12% (`make check-ir-sum`) | r08 |
| Partition outline | about 1:2 at 52% starting utilization | 100.44 x 51.30 um, 52.5% | r06 |
| Top channels | at most 12 um | 11.88 um | r06 |
| Layer RC against OpenRCX, routed partition | 10% per layer | worst +3.5% (M5), total +2.3% | r06 |
| 100 worst setup paths, estimate against OpenRCX | 5% | worst +2.0% | r06 |
| Cells | about 97,000 placed | 43,358 placed (4 x 9,030 + 7,238); see below | r07, r08 |

The slice holds no logic beyond its function, and synthesis gives 7,421 cells a partition and 3,200 at the top,
against the 22,000 and 9,000 of the estimate; `LANES` is already 2, the largest allowed. The plan
(section Sizes) gives the counts and why the floorplans are sized from them.

Closed: the specification, reference model, RTL and testbench (ten runs; mutants and coverage pass at both
levels), constraints by mode, the restricted platform, correlated layer RC and stage margins, both levels placed,
routed and merged to GDS with their scan chains stitched and shifted, flat timing, and every own check. Open, and
not a sign-off item: the placed size is less than half of the 97,000 cells that the requirements estimate, and the
partitions' clock pins lie 26 um from the hub against the plan's 20 um, because half the 50.22 um spine alone is
25.1 um. Nothing stands in a pending list.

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
| `signoff` | both levels from RTL to GDS, their whole sign-off runs and the own checks |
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
