r23: release 1.7
================

Tree ``753b90b`` was cloned into an empty folder with an empty build folder, and ``make release THREADS=8`` ran with
an empty home and a bare environment. It laid both levels out at 833 ps, signed all six levels off with
``--release``, ran the own checks, the partition's layer RC check, power and static drop at SS and FF of all three
grades (three pairs of runs side by side), the hand-off and its check, the stage margins and M7's correlation at
the top, and ended with status 0 after 152 minutes. Two checks failed, and the release reported them and went on:
``check-rc``, four of the partition's 100 worst paths at 5.13 to 5.18% (below), and ``check-rc-top``, M7 at +35.7%.

Two release runs came before it. The first, on tree ``d711745``, stopped after the partition's sign-off at 833 ps
failed its record check, because ``runs/signoff.csv`` held no ``timed_endpoints`` for the new levels (recorded in
``f29f4eb``). The second, on ``f29f4eb``, was stopped while its partitions were signed off, when an ``--only`` run of
the 833 ps top beside it failed ``goals``: the configuration had taken the 1.125 GHz grade's power goal with it
(removed in ``753b90b``). The final DEFs equal those of the working
build on which ``runs/signoff.csv`` was recorded and the pictures, the power by class and the window figures below
were made::

    b3b2c737c2a2044be7f8...  fdeq_subfilter/base/6_final.def
    b5d9d883036c18f7bf22...  fdeq_slice/base/6_final.def

Sign-off, with the release bars::

    SIGNOFF PASS fdeq_subfilter: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_subfilter_1125: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_subfilter_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_slice: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS fdeq_slice_1125: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS fdeq_slice_1200: 32 passed; not applicable: frozen, antenna

Starting point
--------------

Release 1.6's layouts (r22's build) timed at 833 ps before any change, by the timing class reports (``make
timing-classes-fdeq_subfilter_1200``, ``-fdeq_slice_1200``) and flat timing (``make flat-timing-fdeq_slice_1200``),
all on sign-off's extraction. Worst slack in ps, setup at SS and hold at FF, beside the same figures of r23::

    class                   part    part     top     top    flat    flat    part    part     top     top    flat    flat
                           setup   setup   setup   setup   setup   setup    hold    hold    hold    hold    hold    hold
                             r22     r23     r22     r23     r22     r23     r22     r23     r22     r23     r22     r23
    filter registers       -15.2   +34.2       -       -   -15.2   +33.9    +9.1    +9.8       -       -    +9.1    +9.8
    update registers        -5.2   +31.3       -       -    -5.9   +31.2    +8.9   +10.3       -       -    +8.9   +10.2
    hub registers              -       -   +14.5  +111.7   +14.4  +111.8       -       -   +11.1   +10.8   +11.1   +10.7
    partition inputs       +45.2   +51.5  +225.7  +218.8  +227.3  +218.1   +12.7    +9.5   +60.7   +54.6   +60.7   +54.8
    partition outputs      +65.1   +88.2    +0.3   +50.2    +2.2   +49.2   +48.2   +42.5   +48.9   +51.4   +45.2   +50.5
    memory read           +322.3  +328.9  +237.2  +276.8  +237.2  +276.6  +200.4  +200.9  +181.8  +181.5  +181.8  +181.6
    memory write           +97.3  +130.3  +266.1  +268.7   +96.9  +129.4   +34.6   +36.4   +44.2   +38.4   +34.4   +36.4
    clock gate enables    +206.5  +221.3   +55.9  +159.1   +55.3  +158.8   +90.3   +97.0  +108.3   +89.7   +90.3   +89.7
    err_in_*                   -       -    -1.1   +10.9    -1.5    +5.4       -       -   +12.1    +7.8   +13.9   +12.8
    spectrum in                -       -   +73.9  +170.6   +73.5  +164.9       -       -   +29.9   +10.5   +31.7   +15.5
    spectrum out               -       -  +172.0  +170.7  +132.0  +136.0       -       -   +57.8   +56.7   +34.3   +31.1
    rst_n                  +17.3   +27.9  +118.1  +140.5  +117.9  +140.9   +18.9   +18.2   +22.9   +30.7   +22.8   +30.7

``scan_en`` is held low in ``func`` and has no timed path there. At 888 ps flat timing of r22's layouts on sign-off's
extraction reads +39.8 ps (the +33.3 ps of r22's record came from the router's own parasitics, which carry 9.6% more
wire capacitance), and its worst path did not cross the boundary. At 833 ps it reads -15.2 ps, inside the
partition's filter, and the worst crossing keeps +2.2 ps.

Boundary
--------

Flat timing's worst crossings of the partition pins at 833 ps, setup at SS (``boundary_func_slow.txt``), split at
the pin. The top's side of an output runs from the pin to the hub register, the partition's side from the mean
clock arrival of the partition's registers to the pin; an input the other way round. The share is 65% of 833 ps,
541 ps, outside::

    r22's layouts
    way     pin                     slack    top ps  partition ps  margin to the share
    output  u_sf_yx/prod_data[54]    +2.2     590.0      170.9         +92.6
    output  u_sf_xx/prod_data[24]    +5.4     586.8      180.4         +83.1
    output  u_sf_xy/prod_data[32]   +14.0     590.0      168.4         +95.1
    output  u_sf_xx/scan_out[1]     +31.6     127.7      217.9         +45.7
    input   u_sf_xx/scan_in[1]      +43.8     565.4      158.2         -24.0

    r23
    way     pin                     slack    top ps  partition ps  margin to the share
    output  u_sf_yx/prod_data[23]   +49.2     533.7      165.7         +97.8
    output  u_sf_yy/scan_out[1]     +58.2     113.8      196.0         +67.5
    output  u_sf_yy/prod_data[25]   +70.2     511.7      165.1         +98.5
    output  u_sf_xx/scan_out[1]     +76.9     123.4      198.1         +65.4
    output  u_sf_xy/scan_out[1]     +85.3     107.6      193.8         +69.7
    output  u_sf_yx/scan_out[1]     +92.3      77.7      197.3         +66.2

The products of each partition into the hub's sum registers were the worst crossings, with the top's side at
up to 590 ps. Laid out at 833 ps through the partition's 833 ps views, the top cut that side to 533.7 ps on the
worst product crossing, and with the partition's side at 165.7 ps, 97.8 ps inside its budget, the crossing keeps
+49.2 ps. The share stays at 65%, and the partition's constraints and the top's agree as they stand. The
input rows of r22 that arrive past the share are scan inputs timed in ``func``, where ``scan_en`` is held low.

Error input
-----------

The error input may take no hold buffers. Release 1.6's top had two or three on each of the 56 data bits (136 in
all), and the first layout at 833 ps put two on each again. The tree step now clocks the error registers ahead of
the top's other registers by buffers of its own (FLW-0943, placement estimates)::

    14 error registers on error_clkbuf_0 (BUFx8_ASAP7_75t_R, BUFx16f_ASAP7_75t_R) from clknet_leaf_2_clk, the earliest -37.0 ps from the top's mean at SS (at most 37 ps ahead), -22.7 ps at FF
    14 error registers on error_clkbuf_1 (BUFx8_ASAP7_75t_R, BUFx16f_ASAP7_75t_R) from clknet_leaf_2_clk, the earliest -35.9 ps from the top's mean at SS (at most 37 ps ahead), -21.9 ps at FF
    14 error registers on error_clkbuf_2 (BUFx8_ASAP7_75t_R, BUFx16f_ASAP7_75t_R) from clknet_leaf_2_clk, the earliest -34.8 ps from the top's mean at SS (at most 37 ps ahead), -21.1 ps at FF
    14 error registers on error_clkbuf_3 (BUFx8_ASAP7_75t_R, BUFx12f_ASAP7_75t_R) from clknet_leaf_2_clk, the earliest -35.9 ps from the top's mean at SS (at most 37 ps ahead), -21.7 ps at FF
    2 error registers on error_clkbuf_4 (BUFx16f_ASAP7_75t_R) from clknet_4_2__f_clk, the earliest -11.1 ps from the top's mean at SS (at most 12 ps ahead), -6.6 ps at FF

Flat timing's line for the 58 error registers (``checks/flat_timing.tcl``, judged at 5 ps of hold at FF), r22's
layouts and r23::

    grade             corner  hold r22   hold r23   setup r22   setup r23   clock at the registers r23    top's mean
    fdeq_slice        FF        +13.9     +12.8      +194.9      +199.5      133.1 to 150.0 ps       156.7
    fdeq_slice        SS        +34.2     +23.1      +106.5      +113.4      245.1 to 272.2 ps       284.7
    fdeq_slice_1125   FF        +13.9     +12.8      +141.9      +146.5      133.1 to 150.0 ps       156.7
    fdeq_slice_1125   SS        +34.2     +23.1       +53.5       +60.4      245.1 to 272.2 ps       284.7
    fdeq_slice_1200   FF        +13.9     +12.8       +86.9       +91.5      133.1 to 150.0 ps       156.7
    fdeq_slice_1200   SS        +34.2     +23.1        -1.5        +5.4      245.1 to 272.2 ps       284.7

r22's hold came with its hold buffers. In r23 no error path holds a hold buffer, and the latest error register is
clocked ahead of the top's mean at FF, so the later clock that the plan bounds to about 10 ps does not arise. The
error registers lead the mean by at most 39.5 ps at SS (``north_data_q[24]``), within sign-off's port skew of
41.6 ps at 833 ps, with 2.1 ps to spare.

The layouts tried on the way were each timed flat and at the top alone at 833 ps:

- Each error register on its leaf buffer's input net: the net took 62 loads and 53 ps edges, and the error
  registers gained 9 ps at FF; error hold -14.8 ps at the top alone.
- Own buffers two tree levels above the leaf buffers: flat error hold +6.6 ps, but on a layout whose tree was built
  again the same rule landed a level higher and put the registers 57 ps ahead of the mean at SS, past sign-off's
  port skew, and the top alone missed hold at the spectrum input by 8 ps, since the port budgets' reference register
  had been chosen on the tree before the change.
- Own buffers chosen by arrival, with the lead bounded at SS and the registers 20 and then 40 um below the pins:
  flat error hold -3.8 to +4.5 ps, with BUFx4 and BUFx6f choices whose slow edges (67 ps at SS) made the placement
  estimate unreliable, and the port buffers at the pins beyond 25 um of a spare group.
- r23: BUFx16f, BUFx12f or BUFx8, groups of 14, the lead bounded to 37 ps at SS, the registers 40 um below the pins
  and a 26th spare group between them and the pins.

Worst paths
-----------

From sign-off's reports in ``func``::

    fdeq_subfilter      setup SS  +65.7 ps  rst_n to u_update.u_gradient_gate.u_icg/SE
    fdeq_subfilter      hold FF    +9.5 ps  scan_in[0] to u_filter.g_lane[0].out_im_q[17]$_DFF_P_/SI
    fdeq_subfilter_1125 setup SS  +47.1 ps  rst_n to u_update.u_gradient_gate.u_icg/SE
    fdeq_subfilter_1125 hold FF    +9.5 ps  scan_in[0] to u_filter.g_lane[0].out_im_q[17]$_DFF_P_/SI
    fdeq_subfilter_1200 setup SS  +27.9 ps  rst_n to u_update.u_gradient_gate.u_icg/SE
    fdeq_subfilter_1200 hold FF    +9.5 ps  scan_in[0] to u_filter.g_lane[0].out_im_q[17]$_DFF_P_/SI
    fdeq_slice          setup SS +118.8 ps  err_in_data[43] to u_err_ingress.north_data_q[43]$_DFF_P_/D
    fdeq_slice          hold FF    +6.3 ps  apb_paddr[3] to u_apb_regs.south_bin_q[1]$_DFF_P_/D
    fdeq_slice_1125     setup SS  +65.9 ps  err_in_data[43] to u_err_ingress.north_data_q[43]$_DFF_P_/D
    fdeq_slice_1125     hold FF    +6.3 ps  apb_paddr[3] to u_apb_regs.south_bin_q[1]$_DFF_P_/D
    fdeq_slice_1200     setup SS  +10.9 ps  err_in_data[43] to u_err_ingress.north_data_q[43]$_DFF_P_/D
    fdeq_slice_1200     hold FF    +6.3 ps  apb_paddr[3] to u_apb_regs.south_bin_q[1]$_DFF_P_/D

Hold is the same at every grade.

Power
-----

Sign-off's power of the stream window at TT by class (``make power-breakdown``), the slice with its four
partitions, r22 against r23, in mW. r23's figures come from sign-off runs of the working build, whose DEFs equal
r23's and whose power equals the release's to the last digit::

    class                          941 ps r22   941 ps r23   888 ps r22   888 ps r23   833 ps r23
    memory clock pins                  28.408       28.408       30.108       30.108       32.091
    memory access and leakage           1.719        1.738        1.731        1.752        1.767
    memory allowance of the limits     30.000       30.000       30.000       30.000       30.000
    clock tree                          3.612        3.689        3.828        3.909        4.166
    flip-flops                          9.859        9.782       10.466       10.384       11.080
    hold buffers                        1.388        1.127        1.476        1.198        1.284
    other combinational                15.006       15.550       15.908       16.492       17.614
    leakage                             0.098        0.105        0.098        0.105        0.105
    power_mw                           90.090       90.399       93.615       93.948       98.106

The slower grades keep their goals, 91.1 and 94.8 mW, by 0.70 and 0.85 mW. Against r22 the hold buffers give
0.26 mW back and the other combinational cells take 0.54 mW more, from the sizing at 833 ps. The 833 ps grade draws
98.11 mW, as the plan expected (about 98 mW).

The project's own window power (``make window-power``), with sign-off's engine, TT parasitics and period, on the
same windows of the bench's own runs as release 1.6 (the frozen window is two HOLD blocks of ``modes``, 512 cycles;
the idle window 300 cycles of ``review`` with no stream, no error and no APB transfer), in mW::

    window     941 ps r22   941 ps r23   888 ps r22   888 ps r23   833 ps r23
    frozen         69.518       69.710       71.799       72.004       74.650
    idle           48.397       48.541       49.550       49.704       50.711

At 833 ps the windows are the same blocks and cycles of the same runs: frozen from 147,328.545 to 147,755.041 ns
and idle from 124,870.865 to 125,120.765 ns.

Power and static drop at SS, TT and FF (``make power-corners``)::

    grade             corner   slice mW   partition mW   top's own mW   drop partition / top / added, worse rail
    fdeq_slice        SS          85.87          16.26          20.83   0.58 / 0.55 / 1.13%
    fdeq_slice        TT          90.40          17.15          21.82   0.58 / 0.54 / 1.13%
    fdeq_slice        FF          99.48          19.03          23.37   0.63 / 0.57 / 1.20%
    fdeq_slice_1125   SS          89.10          16.92          21.44   0.61 / 0.58 / 1.19%
    fdeq_slice_1125   TT          93.95          17.86          22.49   0.62 / 0.57 / 1.19%
    fdeq_slice_1125   FF         103.58          19.86          24.13   0.66 / 0.60 / 1.27%
    fdeq_slice_1200   SS          92.89          17.69          22.15   0.65 / 0.61 / 1.26%
    fdeq_slice_1200   TT          98.11          18.71          23.27   0.66 / 0.61 / 1.27%
    fdeq_slice_1200   FF         108.39          20.84          25.02   0.71 / 0.64 / 1.35%

Every level keeps its 1.0% share and both added stay under 2% at every corner of every grade. At 833 ps the drop
at FF is 0.71% in the partition and 0.64% at the top, against the plan's 0.75% and 0.86%. The worst node of the
partition is a clock leaf buffer in its south-west corner, ``clkbuf_leaf_0__01389_`` at (16.9, 9.7) um, at every
corner. The top's is one of the error registers' clock buffers below their fence, ``error_clkbuf_1`` at
(105.9, 113.1) um (VSS; VDD at SS is worst at ``u_history.u_hist2.u_ram``). r22's top had its worst node at a clock
leaf buffer at the spine's west end (0.77% at SS); the top's drop at 941 ps fell to 0.55% at SS.

Hold buffers
------------

Counted by name in the final DEFs:

    level            r22      r23
    fdeq_subfilter   1,111    1,046
    fdeq_slice         822      522

136 of the top's 822 in r22 were on the error data bits, none are in r23.

Layer RC and stage margins
--------------------------

On the partition laid out at 833 ps (``make check-rc``, release 1.6's layer fit), the layers against extraction
and the 100 worst setup paths, each paired with the estimate's path through the same pins and edges::

    layer  estimated fF  extracted fF  error
    M2           1512.2        1528.9   -1.1%
    M3           2279.0        2231.1   +2.1%
    M4           1699.9        1691.3   +0.5%
    M5           1458.0        1508.8   -3.4%
    M6           1062.7        1068.1   -0.5%
    total        8012.9        8019.0   -0.1%
    paths paired edge by edge: 100 of 100
    paths 100, mean delay error 1.44%, worst 5.18% (rst_n to u_banks.g_head[1].u_head_gate.u_icg/SE, 63.1 ps estimated, 59.9 ps extracted)
    paths beyond 5%: 4, largest slack change -14.5 ps

The four paths beyond 5% run from ``rst_n`` to the four head buffer clock gates' SE pins, about 60 ps each, and
the estimate is 3 ps long on each. The check fails on this figure, and the release reports it and goes on. The
pairing was changed in this release: on r22's partition timed at 833 ps, the old pairing compared 9 of the 100
paths with the other edge, and the worst path stayed at +2.27% (mean 1.19% before, 1.17% after).

M7 at the top (``make check-rc-top``)::

    M7            384.7        283.5      35.7 limit FAIL         1804.4       1909.2         0.2132         0.1571
    worst judged layer M7, +35.7%

M7 reads +35.7% over extraction (r22: +40.8%), and is listed.

Stage margins at 833 ps (``make stage-margins``)::

    stage           worst_ps    mean_ps  lost_mean   lost_max  unmatched
    synthesis           54.3       97.3       52.8      182.1          0
    floorplan           -3.6       45.4        0.9      170.2          0
    placement           23.9       63.6       19.0      140.1          0
    clock_tree          29.9       45.1        0.5       40.1          0
    global_route        22.6       36.9       -7.7        3.3          0
    routed              31.2       44.5        0.0        0.0          0

The margins that each stage must keep, from synthesis to global route, are 182, 170, 140, 40 and 3 ps (r22 at 888 ps:
187, 176, 143, 46 and 8 ps).

The hand-off check (``make check-handoff``) passed 161 items over both levels and all three grades (r22: 110 items,
two grades).

Pictures
--------

``runs/fdeq_subfilter.png`` and ``runs/fdeq_slice.png`` (``make pictures``, the supply grid and its pins hidden)
show the final layouts of the working build whose DEFs equal r23's. The error registers' fence stands 40 um below
the top's north edge, in the north channel.

What was not run
----------------

- The partition's layer RC check fails one figure: four of the 100 worst paths read 5.13 to 5.18% over extraction,
  all from ``rst_n`` to the head buffer's clock gates (about 3 ps each). The layers keep release 1.6's fit, and no
  new fit was made, since it would change both layouts. The release reports the check and goes on.
- M7 at the top is missed (above), and the top's global routing ends with two gcell edges one track over, both
  listed.
- The class tables, the boundary crossings, the power by class and the window figures of r23 come from the
  working build whose DEFs equal r23's; the release run itself made the flat timing lines, the sign-off figures,
  the power corners, the RC check, the stage margins and the hand-off check.
- The layouts tried on the way to r23 were timed but not signed off, and their builds were not kept.
- The error registers' lead at SS is 2.1 ps inside sign-off's port skew at 833 ps, and flat setup into them keeps
  +5.4 ps at SS; the choice of their clock buffers rests on placement estimates, which the routed layout follows
  only loosely (flat error hold from -13.0 to +15.4 ps for choices of the same kind on the trial layouts).
- Sign-off's mutants check runs without assertions, so no mutant on a memory gate's enable or a wrapper's test
  enable counts in its figures; the faults ``memory_gate_open`` and ``memory_test_enable_high`` stand for them.
- A compiled memory's clock power with its enable low is not modelled: the memory figures rest on the memory's
  typical-only view, which charges every edge alike.
