r18: release 1.2
================

Tree ``e417116`` was cloned into an empty folder with an empty build folder, and ``make release THREADS=8`` ran
with an empty home and a bare environment. It built each level once, at 888 ps, signed each off at both grades with
``--release``, ran the own checks at both grades, power and static drop at SS and FF of both grades, the hand-off
and its check, and ended with status 0 after 61 minutes. A first run of the same kind on tree
``902ed5c``, before ``make power-corners`` measured the drop at SS and FF, gave the same figures in every line
below that both runs have.

Sign-off, with the release bars::

    SIGNOFF PASS fdeq_subfilter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fdeq_subfilter_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fdeq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fdeq_slice_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Sign-off figures, ps and mW
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold
     - Power at TT
     - Static drop at TT, VDD / VSS
   * - ``fdeq_subfilter`` (941 ps)
     - +61.2
     - +8.1
     - 17.00
     - 0.511% / 0.489%
   * - ``fdeq_subfilter_1125`` (888 ps)
     - +42.7
     - +8.1
     - 17.71
     - 0.542% / 0.519%
   * - ``fdeq_slice`` (941 ps)
     - +73.6
     - +9.5
     - 95.19
     - 0.612% / 0.568%
   * - ``fdeq_slice_1125`` (888 ps)
     - +20.6
     - +9.5
     - 99.02
     - 0.644% / 0.587%

Each top's power note names the partition's run of its own grade (``each fdeq_subfilter counts with the 17.71 mW
of its own run`` at 1.125 GHz, 17.00 mW at 1.0625 GHz), and at SS and FF the partition's run of that corner.

Own checks, from the run's log::

    fdeq_slice      func  slow setup worst     71.3 ps, ... 0 failing endpoints  MET
    fdeq_slice_1125 func  slow setup worst     19.2 ps, ... 0 failing endpoints  MET
    fdeq_slice_1125 func  fast hold  worst      8.6 ps, ... 0 failing endpoints  MET
    PASS slvt_share: 2051 of 9205 cells SLVT (22.3%), LVT 24.8%, RVT 52.9%, limit 35%
    PASS slvt_share: 487 of 6837 cells SLVT (7.1%), LVT 5.9%, RVT 87.0%, limit 35%
    scan flops in the netlist 5915, on the chains 5915
    LATENCY PASS: 5 cycles, limit 8
    paths 100, mean delay error 1.69%, worst 3.23% ...
    FIGURE rc_total_capacitance_error_pct 2.4
    pass VDD: partition 0.550% + top 0.710% = 1.260% (limit 2.0%)     (1.125 GHz, SS)
    HANDOFF CHECK PASS: 103 items in build/handoff

Chain 8 holds 805 flops, the top's 801 ``clk`` flops of release 1.0 and the four tap-sequence registers of 1.1.
The scan check now counts every flip-flop of a netlist, not only the scan flops. On release 1.1's final netlists
(tree ``29f935e``) it failed as it should: ``scan flops in the netlist 5915, on the chains 5911``, ``SCAN FAIL``. The
worst static drop at any corner and grade is the 1.125 GHz top at SS, 0.718% on VSS, and both levels added reach
1.260% on VDD there. Power at SS / TT / FF is 90.75 / 95.19 / 103.94 mW a slice at 1.0625 GHz and 94.27 / 99.02 /
108.30 mW at 1.125 GHz.

Not run in this release: the ECO targets (no change was asked for as an ECO), ``make stage-margins`` (run on the
same layout in ``build/``, recorded in the stage margins document), and the rule deck with other seeds.
