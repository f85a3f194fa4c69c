r26: drain trials at the end of a COPY block
============================================

Tree ``4bd8f79`` adds the bench's drain trials to the run ``modes`` (``+test=modes+drain`` at all six levels) and
two sign-off faults of the three top configurations (Test plan, Drain trials). Its RTL, constraints and flow are
release 1.8's (tree ``b8f4252``). No release run was made. The runs below were made on one machine on the day of
the change.

Sign-off's bench check on a clean clone of ``4bd8f79`` (``signoff run signoff/fdeq_slice.toml --only bench``)
passed all twelve runs. Its summary line, the run's item in ``report.json`` and the end of the run's log::

    PASS  bench        16 of 16 items passed, 51 s
    run/test=modes+drain  pass  BENCH PASS
    INFO drain: 10 trials
    - Verilator: $finish at 191us; walltime 0.811 s; speed 235.530 us/s

Sign-off's faults check on the same clone (``signoff run signoff/fdeq_slice.toml --only faults``) caught both new
faults on ``modes+drain``, and both older ones. The fault ``spare_group_removed`` ended in an error, because the
clone's build held no routed top for it to damage. The summary line and the items of ``report.json``, with the
log paths left out::

    ERROR faults       4 of 5 items passed, 158 s
    drain_interrupt_narrow pass caught by bench:run/test=modes+drain: BENCH FAIL t=184651.689 ns tap read served 6 edges after the last word of the interrupted COPY block: pslverr 0, expected 1
    write_busy_and pass caught by bench:run/test=modes+drain: BENCH FAIL t=179451.723 ns tap write served 2 edges after the last word of the complete COPY block: pslverr 0, expected 1
    error spare_group_removed: the command fails without the fault: make: *** [checks/checks.mk:292: check-spares-fdeq_slice] Error 1

The four-state simulator ran ``+test=modes+drain`` on the same tree at 0.941, 0.888 and 0.833 ns and passed, and
on a copy of the RTL with each fault's patch applied it failed, on the drain trials alone::

    drain_interrupt_narrow
    BENCH FAIL t=184651.689 ns tap read served 6 edges after the last word of the interrupted COPY block: pslverr 0, expected 1
    BENCH FAIL t=185671.733 ns STATUS served 7 edges after the last word of an interrupted COPY block: 00003a03 (err 0), expected LOADED 1 and FROZEN 0
    BENCH FAIL t=186691.777 ns tap write served 9 edges after the last word of the interrupted COPY block: pslverr 0, expected 1
    BENCH FAIL 3 mismatches in test modes+drain
    write_busy_and
    BENCH FAIL t=179451.723 ns tap write served 2 edges after the last word of the complete COPY block: pslverr 0, expected 1
    BENCH FAIL t=180471.767 ns tap read served 5 edges after the last word of the complete COPY block: pslverr 0, expected 1
    BENCH FAIL t=181541.684 ns tap write served 8 edges after the last word of the complete COPY block: pslverr 0, expected 1
    BENCH FAIL 3 mismatches in test modes+drain

Both levels were then built again from the tree by their make stages at 8 threads, the partition to its views and
the top to its final stage. The final DEFs equal run r25's (sha256 ``8d09e594e16973605856...`` for the partition,
``f17dfede3af5cb243ca4...`` for the top). Sign-off's gate-level check (``signoff run signoff/NAME.toml --only
gatesim``) ran every bench run on the synthesized and final netlists of each level, from three random starts and
from all ones, and passed at all six levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Items
     - ``synth/test=modes+drain`` and ``final/test=modes+drain``
     - Check time
   * - ``fdeq_slice``
     - 24 of 24
     - passes from seed1, seed2, seed3, ones
     - 105 s
   * - ``fdeq_slice_1125``
     - 24 of 24
     - passes from seed1, seed2, seed3, ones
     - 98 s
   * - ``fdeq_slice_1200``
     - 24 of 24
     - passes from seed1, seed2, seed3, ones
     - 103 s
   * - ``fdeq_subfilter``
     - 24 of 24
     - passes from seed1, seed2, seed3, ones
     - 193 s
   * - ``fdeq_subfilter_1125``
     - 24 of 24
     - passes from seed1, seed2, seed3, ones
     - 197 s
   * - ``fdeq_subfilter_1200``
     - 24 of 24
     - passes from seed1, seed2, seed3, ones
     - 210 s

The gate-level runs were made from the working copy at ``4bd8f79`` with the test plan's edits for this record not
yet committed; the bench, model, RTL and configurations were those of ``4bd8f79``. No other check of sign-off was
run, and no layout figure changed.
