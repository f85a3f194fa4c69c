r22: release 1.6
================

Tree ``99f94ee`` was cloned into an empty folder with an empty build folder, and ``make release THREADS=8`` ran
with an empty home and a bare environment. It laid both levels out anew, signed all four levels off with
``--release``, ran the own checks, power and static drop at SS and FF of both grades, the hand-off and its check,
the stage margins and M7's correlation at the top, and ended with status 0 after 126 minutes. Its only failure
was ``check-rc-top``, M7 at +40.8%, which the release reports and passes over. The final DEFs equal those of the
working build on which ``runs/signoff.csv`` was recorded and the pictures, the power by class, the window figures
and the memory clock report below were made::

    0988639a1e6b65985006...  fdeq_subfilter/base/6_final.def
    81cf88e08ac0b0c4fc2f...  fdeq_slice/base/6_final.def

Sign-off, with the release bars::

    SIGNOFF PASS fdeq_subfilter: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_subfilter_1125: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fdeq_slice: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS fdeq_slice_1125: 32 passed; not applicable: frozen, antenna

Both levels keep release 1.3's pins (``rebuilt``). The tops' ``goals`` hold the stream power at TT to 91.1 and
94.8 mW, and it is 90.09 and 93.61 mW. ``faults`` planted ``memory_gate_open``, one memory gate's enable held high,
and the spare group fault at the top, and both were caught::

    memory_gate_open: caught by bench:run/test=workload: %Error: fdeq_sram_256x64.sv:60: Assertion failed in
        fdeq_slice_tb.dut.u_history.u_hist0.memory_clock_by_access
    spare_group_removed: the command exited with 2 and printed 'FAIL group_count'

Power
-----

Sign-off's power of the stream window at TT by class (``make power-breakdown``), the slice with its four
partitions, r21 (release 1.5, the ECO'd top) against r22, in mW::

    class                          941 ps r21   941 ps r22   888 ps r21   888 ps r22
    memory clock pins                  34.307       28.408       36.356       30.108
    memory access and leakage           1.722        1.719        1.735        1.731
    memory allowance of the limits     30.000       30.000       30.000       30.000
    clock tree                          3.491        3.612        3.699        3.828
    flip-flops                          9.838        9.859       10.442       10.466
    hold buffers                        1.448        1.388        1.542        1.476
    other combinational                15.045       15.006       15.955       15.908
    leakage                             0.099        0.098        0.099        0.098
    power_mw                           95.949       90.090       99.829       93.615

The top's four memory clock pins drew 11.436 mW at 941 ps and draw 5.718 mW, the history's two idle banks. The tap
banks' pins in a partition fell from 5.718 to 5.673 mW, since both banks are accessed in almost every cycle of the
stream. The clock tree rose by 0.12 mW with the 12 gates and the four buffers ahead of the partitions' clock pins.
Hold buffers, counted by name in the final DEFs, fell from 1,208 to 1,111 in the partition and from 823 to 822 at
the top. A part of the partition's drop comes with the memories clocked a gate's delay after the leaf buffers'
inputs, and a part with the new layer fit (1,002 buffers with the earlier fit); the runs do not separate the two.

The project's own window power (``make window-power``), with sign-off's engine, TT parasitics and period, on
windows of the bench's own runs, in mW. Release 1.5's column was measured on its layouts rebuilt from tree
``6e90c8a``, whose sign-off power equals r21's to 0.001 mW::

    window                                          941 ps 1.5   941 ps 1.6   888 ps 1.5   888 ps 1.6
    stream (workload, sign-off's window)                96.086       90.224            -            -
    frozen: modes, two HOLD blocks, 512 cycles          86.637       69.518       89.944       71.799
    idle: review, 300 cycles, no stream or APB          82.670       48.397       85.870       49.550

The stream window reads 0.14% (1.5) and 0.15% (1.6) above sign-off. The frozen saving, 17.1 mW at 941 ps, is the
history's two idle banks and each partition's idle tap bank, 6 x 2.86 mW. Idle, all 12 memories stop, 34.3 mW. The
window script first failed on release 1.6's netlists (the VCD reader stopped on a real-valued signal of the bench);
it now traces the slice alone and refuses a VCD that declares a type it cannot read. Release 1.5's figures were
measured again with the corrected script and came out the same.

Power and static drop at SS, TT and FF (``make power-corners``)::

    grade            corner   slice mW   partition mW   top's own mW   drop partition / top / added, worse rail
    fdeq_slice       SS          85.47          16.19          20.70   0.62 / 0.77 / 1.39%
    fdeq_slice       TT          90.09          17.09          21.74   0.62 / 0.75 / 1.37%
    fdeq_slice       FF          99.10          18.96          23.26   0.67 / 0.77 / 1.44%
    fdeq_slice_1125  SS          88.68          16.85          21.30   0.66 / 0.81 / 1.46%
    fdeq_slice_1125  TT          93.61          17.80          22.40   0.65 / 0.79 / 1.44%
    fdeq_slice_1125  FF         103.17          19.79          24.01   0.70 / 0.81 / 1.52%

The top's own figure holds its four memories with their allowance (16.27 mW at 941 ps, 21.99 mW in r21). Against
r21 the slice falls by 5.85, 5.86 and 5.84 mW at SS, TT and FF at 941 ps. Every level keeps its 1.0% share and both
added stay under 2%. The top's drop rose from 0.70 to 0.77% at SS: its worst node moved from a repair buffer west
of the hub (VDD, 4.64 mV at TT in r21) to a clock leaf buffer at the spine's west end, (7.6, 91.0) um (VSS, 5.26 mV
at TT).

Memory clocks
-------------

Each memory's clock gate hangs on the input net of the leaf buffer nearest its memory (FLW-0932 in the tree step's
log): 19.5 and 28.1 um away in the partition, 5.8 to 20.9 um at the top. Arrivals on the final layouts, with the
extracted parasitics, at SS (late) and FF (early); hold into the memory includes the flow's 20 ps hold uncertainty
on the memory's clock pin, and setup out of it is at 888 ps:

.. list-table:: Memory clock arrivals on the final layouts, ps (``make memory-clock-report-fdeq_subfilter``,
   ``-fdeq_slice``)
   :header-rows: 1

   * - Memory
     - Corner
     - Memory clock
     - Registers that feed it
     - Registers that take its output
     - Hold in
     - Setup out
     - Gate slew
     - Gate delay
   * - partition bank 0
     - FF
     - 95.4
     - 92.4 to 99.3
     - 91.7 to 98.1
     - +23.4
     - +505.2
     - 19.9
     - 14.8
   * - partition bank 1
     - FF
     - 95.1
     - 92.4 to 99.3
     - 91.7 to 98.1
     - +24.4
     - +504.6
     - 19.9
     - 14.8
   * - partition bank 0
     - SS
     - 215.3
     - 204.1 to 229.2
     - 204.1 to 229.9
     - +120.0
     - +375.1
     - 39.0
     - 31.6
   * - partition bank 1
     - SS
     - 214.9
     - 204.1 to 228.9
     - 204.1 to 229.9
     - +124.4
     - +375.0
     - 39.1
     - 31.6
   * - history bank 0
     - FF
     - 159.1
     - 151.1 to 154.8
     - 150.8 to 161.2
     - +47.1
     - +440.4
     - 23.2
     - 11.7
   * - history bank 1
     - FF
     - 155.2
     - 151.1 to 154.8
     - 150.8 to 161.2
     - +37.9
     - +475.9
     - 20.1
     - 14.2
   * - history bank 2
     - FF
     - 150.4
     - 150.9 to 154.8
     - 150.8 to 161.2
     - +34.2
     - +469.0
     - 20.0
     - 13.8
   * - history bank 3
     - FF
     - 166.0
     - 150.9 to 154.8
     - 150.8 to 161.2
     - +40.4
     - +446.4
     - 23.1
     - 11.4
   * - history bank 0
     - SS
     - 326.9
     - 329.2 to 334.9
     - 330.3 to 342.0
     - +194.6
     - +304.9
     - 46.2
     - 28.0
   * - history bank 1
     - SS
     - 322.1
     - 329.2 to 334.9
     - 330.3 to 342.0
     - +169.1
     - +375.8
     - 39.1
     - 30.4
   * - history bank 2
     - SS
     - 314.0
     - 329.2 to 334.9
     - 330.3 to 342.0
     - +151.3
     - +325.6
     - 38.9
     - 29.7
   * - history bank 3
     - SS
     - 342.0
     - 329.2 to 334.9
     - 330.3 to 342.0
     - +174.9
     - +292.5
     - 46.0
     - 27.4

The gate's edge at the memory pin is at most 46.2 ps at SS, against sign-off's clock slew limit, which ``clocks``
and ``electrical`` passed at all four levels. At SS the top's memories are clocked 16 ps before to 12 ps after the
register that launches the worst hold path into each, and the partition's 6 to 8 ps after.

Partition clock pins
--------------------

The top's tree step put a buffer ahead of each partition's clock pin (FLW-0938), placement estimates::

    u_sf_xx/clk: registers' mean arrival -22.8 ps from the top's at SS, -0.1 ps with BUFx16f_ASAP7_75t_R ahead of the pin; +8.3 ps at FF
    u_sf_xy/clk: registers' mean arrival -16.7 ps from the top's at SS, +3.6 ps with BUFx12f_ASAP7_75t_R ahead of the pin; +8.9 ps at FF
    u_sf_yx/clk: registers' mean arrival -10.8 ps from the top's at SS, +7.6 ps with BUFx12f_ASAP7_75t_R ahead of the pin; +11.5 ps at FF
    u_sf_yy/clk: registers' mean arrival -20.9 ps from the top's at SS, -0.6 ps with BUFx12f_ASAP7_75t_R ahead of the pin; +7.6 ps at FF

Flat hold at the error input registers is +14.9 ps at FF at both grades (the D pins of ``u_err_ingress``'s
registers timed in the flat session of ``checks/flat_timing.tcl``, worst ``north_data_q[13]``), against +0.9 ps in
r21 and +5.4 ps on release 1.6's first layout, before the buffers. Flat timing's worst hold, +6.6 ps, and the top's
own, +6.3 ps, are both at ``u_apb_regs.south_wdata_q[15]`` from ``apb_pwdata[15]`` on ``pclk``.

Worst paths
-----------

From sign-off's reports in ``func``::

    fdeq_subfilter      setup SS +55.1 ps  rst_n to u_update.u_gradient_gate.u_icg
    fdeq_subfilter_1125 setup SS +36.6 ps  rst_n to u_update.u_gradient_gate.u_icg
    fdeq_subfilter      hold FF   +8.9 ps  u_tap_access.access_data[49] to u_update.gradient_tap_q[60]
    fdeq_slice          setup SS +99.1 ps  scan_in[1] to u_sf_xx
    fdeq_slice_1125     setup SS +53.9 ps  err_in_data[48] to u_err_ingress.north_data_q[48]
    fdeq_slice          hold FF   +6.3 ps  apb_pwdata[15] to u_apb_regs.south_wdata_q[15]

Hold is the same at both grades.

Figures against release 1.5
---------------------------

.. list-table:: Sign-off and own figures, ps, mW and cells
   :header-rows: 1

   * - Figure
     - r21 (release 1.5)
     - r22 (release 1.6)
   * - Partition setup at SS, 941 / 888 ps
     - +59.8 / +41.2
     - +55.1 / +36.6
   * - Partition hold at FF
     - +9.1
     - +8.9
   * - Top setup at SS, 941 / 888 ps
     - +72.0 / +19.0
     - +99.1 / +53.9
   * - Top hold at FF
     - +8.9
     - +6.3
   * - Flat setup, 941 / 888 ps
     - +77.1 / +37.8
     - +86.3 / +33.3
   * - Flat hold at FF, both grades
     - +0.9
     - +6.6
   * - Power SS / TT / FF, 941 ps (mW)
     - 91.32 / 95.95 / 104.94
     - 85.47 / 90.09 / 99.10
   * - Power SS / TT / FF, 888 ps (mW)
     - 94.88 / 99.83 / 109.36
     - 88.68 / 93.61 / 103.17
   * - Both levels' drop added, worst, 941 / 888 ps
     - 1.30% / 1.37%
     - 1.44% / 1.52%
   * - Partition cells and standard-cell area
     - 9,672, 1,334.65 um2
     - 9,504, 1,324.08 um2
   * - Top cells and standard-cell area
     - 7,401, 925.51 um2
     - 7,490, 934.83 um2
   * - Hold buffers, partition / top
     - 1,208 / 823
     - 1,111 / 822
   * - SLVT share, partition / top
     - 21.1% / 8.8%
     - 20.7% / 7.5%
   * - Global-route overflow, partition / top
     - 0 / 1 edge
     - 0 / 2 edges
   * - Layer RC, worst layer; 100 worst paths
     - -3.9% (M2); +3.19%
     - -2.8% (M6); +3.62%
   * - M7 at the top
     - +17.3% (release 1.4's top)
     - +40.8%
   * - Stage margins, synthesis to global route (ps)
     - 142 / 141 / 115 / 48 / 6
     - 187 / 176 / 143 / 46 / 8
   * - Mutants, partition and top, all and control
     - 86.7% / 70.0%, 96.7% / 95.0%
     - 90.0% / 70.0%, 96.7% / 95.0%
   * - Chain 8
     - 808
     - 808
   * - Hand-off check
     - 178 items, three levels
     - 110 items, two levels

The layer values were fitted again (correlation document, Release 1.6), which moved the layouts beyond the change
itself. Top setup rose with the new layout; its worst path at 941 ps is now ``scan_in[1]`` into ``u_sf_xx`` in
``func``, where ``scan_en`` is held low. Top hold fell to +6.3 ps at an APB input on ``pclk``, whose tree did not
change.

What was not run
----------------

- The RTL's mutants check runs without assertions, so no mutant on a memory gate's enable counts in its figures;
  the fault ``memory_gate_open`` stands for the assertion. A gate held open through the wrapper's own test enable
  passes the bench (test plan).
- The partition's hold buffers fell by 97, but the layer fit changed in the same run, so the saving of the gating
  alone was not measured, and none is claimed.
- The frozen and idle windows of release 1.5 were measured on its layouts rebuilt from tree ``6e90c8a``, not in run
  r21's own build.
- Flat hold at the error input registers was timed in a session of the flat timing check's set-up on a build whose
  DEFs equal r22's, not by a committed check.
- M7 is missed (+40.8%), and the top's global routing ends with two gcell edges one track over, both listed.
- A compiled memory's clock power with its enable low is not modelled: every saving here rests on the memory's
  typical-only view, which charges every edge alike.
