r17: the top laid out anew at 888 ps, and its grid over the partitions' supply pins
====================================================================================

The top was built from its RTL, which holds release 1.1's register-access change, at 888 ps, with release 1.1's
floorplan, pins and grid (tree ``4f2c036``, ``make THREADS=6`` from ``synth-fdeq_slice`` to ``final-fdeq_slice``,
about 1.5 minutes) and the partition of run r16. The four registers that release 1.1's ECO had added now come from
synthesis and join chain 8 with the top's other ``clk`` flops. The layout met timing in the flow (setup +18.7 ps
routed at SS, hold +8.8 ps at FF). Sign-off of ``fdeq_slice_1125`` passed every check but ``ir``::

    FAIL  ir           0 of 2 items passed, 166 s
            fail drop/VDD: 1.0337 % (at most 1), 7.24 mV at u_sf_yy (162.54, 27.723)
            fail drop/VSS: 1.032 % (at most 1), 7.22 mV at u_sf_xy (162.54, 127.413)
            note: each fdeq_subfilter counts with the 17.71 mW of its own run

The 17.71 mW is the power of the partition's own 1.125 GHz run (17.00 mW at 1.0625 GHz), so the faster top counts
the faster partition. At SS the same layout read 1.282% on VDD and 1.280% on VSS.

The drop map put the worst drop at the middles of the partitions' M6 supply pins, where the analysis draws each
partition's current. All of those middles lie on each partition's vertical centre line (x = 50.22 and 162.54 um),
and the nearest M7 straps of the top were 0.54 um (VDD) and 0.81 um (VSS) away, so the current went sideways
through the 0.288 um pins. With one layer's resistance set near zero in a copy of sign-off's analysis at SS, the
VDD drop of 8.08 mV fell to 0.90 mV for M6, 4.80 mV for M7, 7.25 mV for V7 and 7.58 mV for V6.

Two changes followed, both for that cause:

* Top grid (``flow/scripts/top_pdn.tcl``). M7 repeats every 2.808 um, a 40th of the 112.32 um between the partition
  columns, with a VDD and VSS pair 0.072 um apart astride each centre line and a second pair beside it, placed from
  the partitions' positions. The M6-to-M7 arrays take four rows of cuts (``-cut_pitch {0.078 0.077}``, 46 nm
  apart) in place of three. This alone took the drop at SS to 1.045% on VDD and 0.992% on VSS. A further trial with
  M8 near zero left 1.5 of 6.6 mV, so the rest was M8 and M9 carrying the current 16 to 24 um from the bumps to the
  centre line, and M8 and M9 already have the widest and closest straps that the rule deck allows.
* Partition supply pins (``flow/scripts/pin_pieces.tcl``, after the partition's grid). Each M6 supply pin is cut
  into one piece for each M5 strap of its net, with the cuts midway between those straps: 171 VDD and 190 VSS
  pieces in place of 9 pins a net. The metal is unchanged. The partition's current now enters the top's grid where
  the partition's straps take it, and the partition's LEF and Liberty views changed.

Sign-off on the final layouts (tree ``255a0cf``), worst static drop in % of the supply, VDD / VSS:

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Before
     - After
   * - ``fdeq_slice_1125``, TT
     - 1.034 / 1.032
     - 0.644 / 0.587
   * - ``fdeq_slice_1125``, SS
     - 1.282 / 1.280
     - 0.710 / 0.718
   * - ``fdeq_subfilter_1125``, TT
     - 0.493 / 0.529
     - 0.542 / 0.519
   * - ``fdeq_subfilter_1125``, SS
     - not run
     - 0.550 / 0.533

The top's worst drop is now in the spine (``load_slew3873`` at TT, the history banks at SS), not at the partitions.
Top setup +20.6 ps and hold +9.5 ps at 888 ps, 99.02 mW at TT, and SIGNOFF PASS for ``fdeq_slice_1125`` with
``--record``. The partition's own drop rose by 0.05% on VDD, because its analysis now feeds it over the pieces. The
rule deck (``drc``), ``grid`` and ``routing`` passed on the new grid. Figures at FF and at 1.0625 GHz are in run r18.
