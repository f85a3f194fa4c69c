r10: both levels under the release bars
=======================================

Tree ``3323e2f``, whose flow inputs equal those of ``013d068``, so the layouts are those of r09. Each level was
run as ``signoff run signoff/NAME.toml --release``, the partition first, since the top's ``levels`` check reads
the partition's verdict. The outline goals now come from the locked limits, and the project's own copies of them
were removed.

Both levels ended in SIGNOFF PASS. The release bars added no failing item at either level. Nothing stood in a
pending list, no extra bench was listed, and the mutants were drawn and caught as in r09.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 270 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdeq_subfilter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 208 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fdeq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r09, without the release bars
     - r10, with them
   * - Partition setup at SS, hold at FF
     - +15.4 ps, +10.7 ps
     - +15.4 ps, +10.7 ps
   * - Top setup at SS, hold at FF
     - +59.9 ps, +9.1 ps
     - +59.9 ps, +9.1 ps
   * - Mutants caught, partition, all and control
     - 86.7%, 70.0%
     - 86.7% (26 of 30), 70.0% (14 of 20)
   * - Mutants caught, top, all and control
     - 90%, 95%
     - 90% (27 of 30), 95% (19 of 20)
   * - Die area, partition and top (locked goals 5,153 and 32,515 um2)
     - 5,152.6 and 32,514.0 um2
     - 5,152.6 and 32,514.0 um2

The partition's control mutants were caught at exactly the bar of 70%. Its six control survivors (the clock gates'
force-on and reset inputs, the reset arming of the tap access, and the resets of ``input_valid_q`` and
``gradient_update_q``) and the top's three survivors are answered in the test plan, section Mutants.
