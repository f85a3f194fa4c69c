r25: release 1.8
================

Tree ``b8f4252`` was cloned into an empty folder with an empty build folder, and ``make release THREADS=8`` ran with
an empty home and a bare environment. It laid both levels out at 833 ps, signed all six levels off with
``--release``, ran the own checks, the partition's layer RC check under all three grades, power and static drop at
SS and FF of all three grades, the hand-off and its check, the stage margins and M7's correlation at the top, and
ended after 79 minutes with the release's verdict passing, so r25 is release 1.8. The final DEFs equal those of
the working build on which the tree's ``runs/signoff.csv`` was recorded; the partition's equals r24's::

    8d09e594e16973605856...  fdeq_subfilter/base/6_final.def
    f17dfede3af5cb243ca4...  fdeq_slice/base/6_final.def

Sign-off, with the release bars::

    SIGNOFF PASS fdeq_subfilter: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_subfilter_1125: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_subfilter_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_slice: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS fdeq_slice_1125: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS fdeq_slice_1200: 32 passed; not applicable: frozen, antenna

The release's verdict (``make release-verdict``), its lines without the checks' own lines::

    step  signoff                            PASS
    step  power-corners                      PASS
    step  handoff                            PASS
    check floorplan_fdeq_subfilter     check-floorplan-fdeq_subfilter     PASS
    check floorplan_fdeq_slice         check-floorplan-fdeq_slice         PASS
    check clock_cells_fdeq_subfilter   check-clock-cells-fdeq_subfilter   PASS
    check clock_cells_fdeq_slice       check-clock-cells-fdeq_slice       PASS
    check clock_cells_cts_fdeq_subfilter check-clock-cells-cts-fdeq_subfilter PASS
    check clock_cells_cts_fdeq_slice   check-clock-cells-cts-fdeq_slice   PASS
    check slvt_fdeq_subfilter          check-slvt-fdeq_subfilter          PASS
    check slvt_fdeq_slice              check-slvt-fdeq_slice              PASS
    check spares_fdeq_subfilter        check-spares-fdeq_subfilter        PASS
    check spares_fdeq_slice            check-spares-fdeq_slice            PASS
    check scan_fdeq_subfilter          check-scan-fdeq_subfilter          PASS
    check scan_fdeq_slice              check-scan-fdeq_slice              PASS
    check reset_rtl                    check-reset-rtl                    PASS
    check reset_fdeq_subfilter         check-reset-fdeq_subfilter         PASS
    check latency                      check-latency                      PASS
    check flat_timing_fdeq_slice       flat-timing-fdeq_slice             PASS
    check flat_timing_fdeq_slice_1125  flat-timing-fdeq_slice_1125        PASS
    check flat_timing_fdeq_slice_1200  flat-timing-fdeq_slice_1200        PASS
    check ir_sum_fdeq_slice            check-ir-sum-fdeq_slice            PASS
    check ir_sum_fdeq_slice_1125       check-ir-sum-fdeq_slice_1125       PASS
    check ir_sum_fdeq_slice_1200       check-ir-sum-fdeq_slice_1200       PASS
    check spares_mark_fault            check-spares-mark-fault            PASS
    check masks_fault                  check-masks-fault                  PASS
    check rc_layers                    check-rc                           PASS
    check rc_paths                     check-rc                           PASS
    check handoff                      check-handoff                      PASS
    check stage_margins                stage-margins                      PASS
    check rc_m7                        check-rc-top                       LISTED -19.2% on this run beside row 'rc_m7 -19.5% against 10%'
    RELEASE VERDICT PASS: 28 own check verdicts, 1 listed within their rows, 0 listed but passing

What changed against r24
------------------------

Four changes to the top's flow and checks, each in its own commit:

- ``2c157dd``: the error registers' clock feeds hold only cells of x4 and up (BUFx12f to BUFx4). r24's tree step had
  given the valid and first group a BUFx2 feed, which its routed stage then replaced by a BUFx6f, so the clock-cell
  check on the final database had passed. The tree step and the routed stage now stop on a list that holds any cell
  outside the platform's clock buffers (FLW-0954, FLW-0957), and the clock-cell check also runs on the tree step's
  database. In the same commit the top's early sign-off moved to its placed DEF with the partition's views of the
  same build, and flat timing holds every hold line to 5 ps.
- ``db16cee``: the tree step moves the first cell on each APB port's net beside its pin (below).
- ``e7194f1``: the early fault check prints its lines when the early run reports none.
- ``871b6c5``: sign-off's recorded figures of the three tops, on the working build's new top.

The partition's flow did not change, and its layout equals r24's.

Hand-off model check
--------------------

r24 failed 18 of 161 items: the top's timing model against its layout on the APB ports, 2.3 to 4.8 ps apart
against 2 ps. Moving the APB request gate off the ``pclk`` port's net (``7d1b510``) left 3 items failing in the
working build, the APB outputs at SS 2.01 ps apart. The worst APB paths of the model and of the layout were then
timed side by side under the same boundary constraints (``fdeq_slice``, func, SS), in sessions outside the
project's scripts:

- The driving cell of the constraints on ``pclk`` read 21.47 ps and 45.4 ps of slew into the layout's port net
  (5.18 fF as an RC network), and 19.27 ps and 42.3 ps into the model's pin of the same 5.18 fF as one lumped load.
  The model's arc from ``pclk`` then read 4 ps more than the layout's path behind the port, at the smaller slew.
- With an ideal transition on ``pclk`` in both sessions, ``apb_out`` agreed to 0.1 ps, but ``apb_in`` still read
  3.3 ps apart, from the same effect on the data ports' drivers (``apb_paddr[6]``: 23.83 ps into 7.08 fF of RC,
  21.54 ps into the lumped pin).

Every APB port net ran 21 to 48 um from its pin on the south edge to its first cell: an input buffer, a hold buffer
that repair had put ahead of it, or ``pclk``'s root buffer, placed beside the logic that they drive. The tree step
now moves that cell beside its pin after its repair (``flow/scripts/port_cells.tcl``); in r25 it moved 40 cells,
and the two APB address bits that drive nothing were skipped. The wire then lies on the cell's output, inside the
model's arcs. r25's hand-off check passed all 161 items. The model's worst difference from the layout is 0.61 ps
(``spectrum_in`` hold at SS), and on the APB ports 0.40 ps::

    PASS model fdeq_slice func slow: apb_in setup 4162.52 ps in the model against 4162.67 in the layout, hold 109.84 against 109.85 (limit 2 ps)
    PASS model fdeq_slice func slow: apb_out setup 4765.66 ps in the model against 4766.06 in the layout, hold 78.42 against 78.48 (limit 2 ps)
    PASS model fdeq_slice func fast: apb_in setup 4589.92 ps in the model against 4590.00 in the layout, hold 47.54 against 47.55 (limit 2 ps)

Error registers
---------------

The tree step chose, with the feeds of x4 and up::

    14 error registers on error_clkbuf_0..3  BUFx8 feed at the source, BUFx8, earliest -30.5 to -31.4 ps at SS, -20.0 to -20.6 ps at FF
     2 error registers on error_clkbuf_4     BUFx12f feed at the centre, BUFx8, earliest -11.9 ps at SS (bound 12 ps), -9.0 ps at FF

The routed stage then changed the valid and first group's feed to a BUFx6f and its buffer to a BUFx12f, and judged
all five groups on the extracted layout at 833 ps::

    error_clkbuf_0  BUFx8, BUFx8      14 registers: lead 34.0 ps at SS (at most 36.7), 21.8 ps at FF; hold  8.6 ps at FF, setup 30.8 ps at SS  MET
    error_clkbuf_1  BUFx8, BUFx8      14 registers: lead 33.5 ps at SS, 21.8 ps at FF; hold  8.0 ps, setup 24.9 ps  MET
    error_clkbuf_2  BUFx8, BUFx8      14 registers: lead 32.0 ps at SS, 20.9 ps at FF; hold  7.8 ps, setup 26.4 ps  MET
    error_clkbuf_3  BUFx8, BUFx8      14 registers: lead 31.9 ps at SS, 21.1 ps at FF; hold  7.3 ps, setup 24.1 ps  MET
    error_clkbuf_4  BUFx6f, BUFx12f    2 registers: lead 21.3 ps at SS, 12.2 ps at FF; hold 12.5 ps, setup 16.1 ps  MET

Flat timing reads the error registers' hold at +7.3 ps at FF and their setup at +16.1 ps at 833 ps, and every clock
cell of the tree step's and of the final database is x4 or larger (``check-clock-cells-cts-fdeq_slice``,
``check-clock-cells-fdeq_slice``).

Checks seen to fail
-------------------

On the working build, before the release run:

- ``make check-clock-cells-cts-fdeq_slice CLOCK_CELLS_CTS_ODB=...`` on a tree-step database made with the old feed
  list: ``FAIL clock_cells: 1 cells on clock nets are neither clock gates nor x4 repeaters: error_clkfeed_4
  (BUFx2_ASAP7_75t_R)``.
- The routed stage's script with a feed list holding BUFx2 stopped with FLW-0957, and ``make cts-fdeq_slice`` with
  that list stopped with FLW-0954.
- ``make early-fault-fdeq_slice``: the copy of the top's func constraints without the scan outputs' output delays
  failed the early run on the placed DEF (``fail output_delay/func: 9 outputs have no set_output_delay``) and passed
  sign-off's early run on the synthesized netlist without partition views, which CI ran until now. In a build
  folder without partition views the fault check ends with ``EARLY FAULT FAIL``. Other damaged copies were tried
  and were judged alike by both runs: the scan inputs' input delays removed, or only their ``-min``; a case
  analysis or a clock-sense stop on a partition's clock pin (both passed both runs).
- ``make flat-timing-fault``: the worst hold at FF brought to 2.5 ps is marked ``VIOLATED``; brought to 6.0 ps
  (``FLAT_FAULT_HOLD=6``) the line is ``MET`` and the target ends with ``FLAT HOLD FAULT FAIL``.

Figures
-------

Power and drop at SS, TT and FF (``make power-corners``), in mW and in % of the supply::

    grade            SS      TT      FF    worst added drop
    fdeq_slice       85.57   90.18   99.20  VSS 1.314% at FF
    fdeq_slice_1125  88.78   93.72  103.28  VSS 1.394% at FF
    fdeq_slice_1200  92.56   97.86  108.08  VSS 1.481% at FF

Stage margins at 833 ps (``make stage-margins``), equal to r24's since the partition is unchanged::

    stage           worst_ps    mean_ps  lost_mean   lost_max  unmatched
    synthesis           58.7      114.8       72.9      198.3          0
    floorplan           -3.6       69.8       27.8      186.4          0
    placement           10.2       69.5       27.6      156.2          0
    clock_tree          27.7       47.1        5.2       29.7          0
    global_route        25.7       35.0       -6.9        3.1          0
    routed              29.9       41.9        0.0        0.0          0

Layer RC of the routed partition: every layer within 4.2% (M6), the 100 worst paths within 3.80% at 941 and 888 ps
and 2.90% at 833 ps, as in r24. M7 at the top reads -19.2% against 10%, within its listed row (-19.5%).

Worst crossing of the partition boundary, flat, setup at SS at 833 ps: ``u_sf_xx/prod_data[71]``, +25.8 ps, with
590.9 ps on the top's side (r24: +36.9 ps, 582.6 ps). The top takes 867 hold buffers (r24: 724; 846 on the same
top before the port cells, in the working build).

Global routing: the router's final congestion report reads no overflow at either level; the last congestion pass of
each ends with one gcell edge one track over its adjusted capacity. The detailed router ends clean at both levels.

Power by class and windows
--------------------------

On r25's build after the release run, ``make power-breakdown`` of each top's sign-off run gives the classes in the
README's power table (the hold buffers 1.27, 1.35 and 1.44 mW at the three grades, 0.03 to 0.04 mW above r24), and
``make window-power`` on r25's routed netlists, in the release clone, gives the frozen window (two HOLD blocks of
the bench run ``modes``) at 69.54, 71.83 and 74.47 mW and the idle window (300 cycles of the bench run ``review``)
at 48.29, 49.44 and 50.44 mW, the same windows as in r24.

Pictures
--------

``runs/fdeq_slice.png`` (``make pictures`` in the release clone) shows r25's top, with the APB port cells at the
south end of the spine. ``runs/fdeq_subfilter.png`` is unchanged, since the partition equals r24's.

What was not run
----------------

- M7 at the top is missed (-19.2% against 10%) and listed; two attempts were made (r24's record).
- The overflow edges of the last congestion pass were not located.
- The 143 hold buffers that r25's top takes more than r24's were counted but not taken apart.
- The model-against-layout sessions that found the port wire were run by hand on the working build's hand-off; the
  hand-off check then judged the result in the working build and in r25.
- Sign-off's mutants check runs without assertions, so no mutant on a memory gate's enable or a wrapper's test
  enable counts in its figures; the faults ``memory_gate_open`` and ``memory_test_enable_high`` stand for them.
- The memory figures rest on the memory's typical-only view, which charges every clock edge alike.
