r19: release 1.3
================

Tree ``e02ca91`` was cloned into an empty folder with an empty build folder, and ``make release THREADS=8`` ran
with an empty home and a bare environment. It rebuilt release 1.2 from its unchanged RTL and scripts, signed both
levels off at both grades, ran the ECO of ``STATUS.OUT_SAT`` on the routed top and signed the ECO'd top off at both
grades, all with ``--release``. It then ran the own checks, power and static drop at SS and FF of both grades for
both tops, the hand-off and its check, and ended with status 0 after 141 minutes.

The rebuilt release 1.2 gave the final DEFs of release 1.2 again, byte for byte::

    db66c427768e05e06ac933750fa9d7e4fcefa43593199047d0db372f2c5cce04  fdeq_subfilter/base/6_final.def
    d6ecc0aa08fbe51ccf4021764c9111d719d9b43077e7a2b212a63bc201fbbd9a  fdeq_slice/base/6_final.def
    1b3d0e181e113feb427cf2b4b5450962a47349caf8b12b2a7b50b014ea402fc3  fdeq_slice/eco_sat/6_final.def

The third line is the ECO's layout. It equals the one that the same tree's ECO gave in ``build/`` at 8 threads
before this run, and no stage of the top printed the outline script's Tcl error.

Sign-off, with the release bars::

    SIGNOFF PASS fdeq_subfilter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fdeq_subfilter_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fdeq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fdeq_slice_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fdeq_slice_eco_sat: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fdeq_slice_eco_sat_1125: 31 passed; not applicable: antenna, rebuilt, faults

At both ECO levels ``frozen`` was judged against the rebuilt 1.2 top (ports, pins, pin order, outline, and the clock
tree with the new flop as its one exception), ``equiv`` against release 1.2's synthesized netlist with the same
patch, and ``rtl`` and the bench against the patched RTL.

The patch
---------

``eco/out_sat.patch`` changes five RTL files, the testbench and the model. Its RTL lines, without context::

    fdeq_reg_pkg     localparam int STATUS_OUT_SAT = 11;
    fdeq_combiner    output logic out_clamp
                     function automatic logic outside_output(input logic [14:0] value);
                       return value[13:9] != {5{value[14]}};
                     assign clamped[part] = outside_output(hub_sum_q[part]);
                     assign out_clamp = east_valid & (|clamped);
    fdeq_core_access output logic [3:0] status_clear,
                     status_clear = hub_write_q ? {hub_wdata_q[STATUS_OUT_SAT], hub_wdata_q[STATUS_ERR_FRAME],
                                                   hub_wdata_q[STATUS_SPEC_FRAME], hub_wdata_q[STATUS_CORE_RESET]} : 4'd0;
    fdeq_ctrl        input logic out_clamp,
                     hub_out_sat_q <= 1'b0;                                               (core reset)
                     hub_out_sat_q <= (hub_out_sat_q & ~status_clear[3]) | out_clamp;
                     status[STATUS_OUT_SAT] = hub_out_sat_q;
    fdeq_slice       out_clamp from u_combiner to u_ctrl

The bench gains the run ``out_sat`` and compares bit 11 of every ``STATUS`` read with the model (Test plan,
Release 1.3). Sign-off's bench check ran all twelve runs, and coverage and mutants ran on the patched top.

The ECO
-------

The comparison of the patched RTL with the released one found 3,801 of 3,806 output bits equal. The 5 that differ
are names of one register bit, ``u_ctrl.u_core_access.hub_response_rdata_q[11]``, and ``u_ctrl.hub_out_sat_q`` is
added. Their cones mapped to 75 cells (24 RVT and 5 LVT inverters among them, which take the registers' QN
outputs). The count to expect from the cones follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Expected
     - Measured (sign-off)
   * - cone cells
     - 75
     - 75 (``eco_sat_2`` to ``eco_sat_76``)
   * - added register
     - 1
     - ``u_ctrl.hub_out_sat_q``, SDFHx1
   * - repair
     - a few buffers
     - 1 hold buffer (``hold4247``, on the scan path into the new flop)
   * - cells added
     - 76 and the repair's
     - 77
   * - cells removed: the old cone of read-data bit 11
     - 2 gates of synthesis and the layout's buffers on them
     - 9 (``_4405_``, ``_4406_`` and 7 repair buffers of release 1.2)
   * - cells added and removed
     - at most 136
     - 86
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - the new nets and those whose pins changed: 157 by the ECO stage's own count
     - 236

Sign-off's count of rerouted nets is larger than the ECO stage's, since it also counts nets whose wires the
detailed router moved while routing the changed ones. Fill is counted apart: the stage took 179 fill cells out and
placed 180. The new flop was stitched into chain 8 ahead of ``hub_response_rdata_q[13]``, 0.7 um away. The detailed
router ended with no violation after five passes (81 at the first). The incremental global route wrote no
congestion markers of its own.

Worst paths through the new cells, from the extracted ECO layout at 888 ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ps)
   * - setup, SS
     - ``hub_subfilter_q[1]``
     - ``hub_response_rdata_q[11]`` (the read data's choice of the partitions' tap words)
     - +149.9
   * - setup, SS
     - ``u_combiner.hub_sum_q[44]``
     - ``hub_out_sat_q`` (compare, OR and sticky bit)
     - +267.9
   * - setup, SS
     - ``hub_out_sat_q``
     - ``hub_response_rdata_q[13]`` (scan input)
     - +666.4
   * - hold, FF
     - ``hub_response_rdata_q[7]``
     - ``hub_out_sat_q`` (scan input, through ``hold4247``)
     - +19.1

The top's worst setup path and its worst hold path are outside the new cells and did not change.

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
   * - ``fdeq_slice_eco_sat`` (941 ps)
     - +73.8
     - +9.5
     - 95.22
     - 0.612% / 0.568%
   * - ``fdeq_slice_eco_sat_1125`` (888 ps)
     - +20.8
     - +9.5
     - 99.05
     - 0.644% / 0.587%

Own checks, from the run's log::

    fdeq_slice_eco_sat      func  slow setup worst     70.8 ps ... MET
    fdeq_slice_eco_sat_1125 func  slow setup worst     19.3 ps ... MET
    fdeq_slice_eco_sat_1125 func  fast hold  worst      8.6 ps ... MET
    chain 8: 806 flops
    scan flops in the netlist 5916, on the chains 5916
    RESET PASS                       (patched RTL)
    LATENCY PASS: 5 cycles, limit 8  (patched RTL)
    PASS clock_cells: every cell on the 94 clock nets is a clock gate or an x4 or larger repeater
    PASS slvt_share: 487 of 6905 cells SLVT (7.1%), LVT 5.9%, RVT 87.1%, limit 35%
    fdeq_slice_eco_sat       slice  SS / TT / FF   90.77 / 95.22 / 103.97 mW
    fdeq_slice_eco_sat_1125  slice  SS / TT / FF   94.30 / 99.05 / 108.34 mW
    fdeq_slice_eco_sat_1125  SS  VDD  partition 0.550  top 0.710  added 1.260   (% of the supply)
    fdeq_slice_eco_sat_1125  SS  VSS  partition 0.533  top 0.718  added 1.251

Each figure of release 1.2's tops at SS, TT and FF equals run r18's. The ECO'd tops draw 0.02 to 0.04 mW more than
release 1.2's, and their static drops equal release 1.2's at every corner to the third decimal; the worst of all
is still the 1.125 GHz top at SS, 0.718% on VSS, and both levels added reach 1.260% on VDD there.

    PASS manifest checksums: 73 files listed, every one present with its sha256
    PASS manifest unlisted: 73 files in the folder, every one listed
    PASS abstract fdeq_slice_eco_sat: fdeq_slice_eco_sat.lef equals fdeq_slice.lef, 90374 bytes
    HANDOFF CHECK PASS: 172 items in build/handoff

The hand-off's timing equals sign-off's within 0.52 ps at every level, mode, corner and grade, and the slice's
timing models equal its layout within 0.72 ps at every interface, for release 1.2's slice and the ECO'd one.

``make check-rc`` ran on the rebuilt partition, which is release 1.2's, and gave its figures again (total
capacitance +2.4%, 100 worst paths within 3.23%).

Not run in this release: ``make stage-margins`` (the partition is release 1.2's, whose margins the stage margins
document records), the rule deck with other seeds, and a gate-level run of the patched bench other than sign-off's
``gatesim`` of the ECO'd netlist.
