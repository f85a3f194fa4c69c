r16: the partition closed at 888 ps
===================================

The 1.125 GHz grade holds ``clk`` at 888 ps. The partition was first laid out at 888 ps with release 1.1's
settings (tree ``fb5b90f``, ``make THREADS=8`` from ``synth-fdeq_subfilter`` to ``views-fdeq_subfilter``, about
1.5 minutes), and its 100 worst setup paths at each stage were read by class with ``make path-classes-fdeq_subfilter``
(SS, 5% OCV, the flow's own estimates before routing and extraction after it). Sign-off of ``fdeq_subfilter_1125``
on that layout passed setup by 3.3 ps, with the worst path from ``rst_n`` into a clock gate::

                                  0.5772    0.7969 v input external delay
         9   13.1753    0.0312    0.0262    0.8553 ^ _08645_/Y (OR2x6_ASAP7_75t_SL)
                        0.0341    0.0052    0.8605 ^ u_update.u_gradient_gate.u_icg/SE (ICGx1_ASAP7_75t_R)
                        0.0461    0.0008    0.9624 ^ u_update.u_gradient_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                                 -0.0706    0.8637   library setup time
                                            0.0033   slack (MET)

Worst slack of each class among the 100 worst endpoints of the routed layout, in ps (count of endpoints in
brackets). ``scan_en`` paths are timed in the flow only, at the functional period, and sign-off holds ``scan_en``
constant in both modes. No path from a tap bank reached the 100, because the tap register after the bank
(``sample_tap_q``) takes the read and the multiply starts from it.

.. list-table::
   :header-rows: 1

   * - Class
     - Released settings
     - Repair margin 25 ps
     - And SLVT clock gates
   * - ``rst_n`` into the clock gates' ``SE``
     - +2.9 (8)
     - +3.9 (10)
     - +41.6 (1)
   * - Multiply, tap register to product
     - +4.0 (19)
     - +9.1 (20)
     - +40.6 (6)
   * - Update, error and history to the new tap
     - +13.0 (6)
     - +21.5 (29)
     - +38.2 (14)
   * - ``scan_en`` into scan enables (flow only)
     - +10.8 (67)
     - +31.4 (41)
     - +36.7 (79)
   * - Setup at placement, clock tree, global route, routed
     - +22.4, +7.0, -4.0, +2.9
     - +24.9, +5.2, -0.1, +3.9
     - +29.9, +32.6, +34.4, +36.7
   * - Hold at FF, routed
     - +9.6
     - not read
     - +9.5
   * - Cells, SLVT share, routed
     - 9,391, 26.5%
     - 9,350, 19.3%
     - 9,205, 22.3%

Two causes showed. Repair aimed for no margin (``SETUP_SLACK_MARGIN = 0``), so it stopped with the multiply and the
update at a few picoseconds, and the clock tree and routing then took what was left. It now aims for 25 ps at
every stage, about the loss from the clock tree to routing that the stage margins measured. That raised the
register classes by 5 to 9 ps and needed fewer SLVT cells, because repair sized the paths earlier.

The reset class did not move, because its path holds only a port buffer, an inverter and an OR gate (57 ps). The
port budget counts from the mean clock arrival of the registers, and a clock gate is clocked about 145 ps ahead of
them, at the root of its branch, so the gate's own setup at ``SE`` decides the slack. That setup is 57 to 67 ps for
the RVT ``ICGx1`` that the RTL names, 40 to 54 ps for LVT and 34 to 48 ps for SLVT, at SS over the table's slews.
The floorplan hook now swaps the nine gates for the SLVT ``ICGx1``, which also passes the edge sooner, so the gated
branches were balanced anew by the tree builder. The reset class then went to +41.6 ps and the register classes to
+38 to +41 ps.

Sign-off of ``fdeq_subfilter_1125`` on the final layout (tree ``4f2c036``): setup +42.7 ps, hold +8.1 ps, power
17.71 mW at TT, every check passed except ``record``, which had no row yet for the new configuration. A run of its
own with ``--record`` then gave SIGNOFF PASS with the same figures, and ``fdeq_subfilter`` on the same files gave
SIGNOFF PASS with setup +61.2 ps, hold +8.1 ps and 17.00 mW. Global routing ended with 3 tracks of overflow on 3
gcell edges (0 edges short of tracks), and the detailed router ended with no violation. The
update class closed without the register stage of the fallback, so none was added, and the latency stays 5 cycles.
