r12: other draws of the deck's windows and of the mutants
=========================================================

Sign-off runs the rule deck on a sample of windows and draws 30 mutants a level, both from a fixed seed. On the
layouts of release 1.0 (tree ``92a6668``, whose flow inputs equal those of ``f83d0cb``), the checks were run again
with other seeds, each with ``--only`` in a folder of its own, as ``signoff run signoff/NAME.toml --only drc
--seed N`` and ``--only mutants --seed 2``.

.. list-table::
   :header-rows: 1

   * - Level
     - Check and seed
     - Result
   * - partition
     - drc, seeds 2 and 3
     - pass, 36 of 66 windows each, no judged violation
   * - top
     - drc, seeds 2 and 3
     - pass, 71 of 352 windows each, no judged violation
   * - partition
     - mutants, seed 2
     - 29 of 30 caught (96.7%), control 17 of 20 (85%), one more proved equivalent
   * - top
     - mutants, seed 2
     - 28 of 30 caught (93.3%), control 18 of 20 (90%)

Every run passed. The report does not say which windows each draw took, so how much of each die the three draws
covered together is not known. The release's own draw (seed 1) remains the one that sign-off records, and its
partition control figure of 70% is the bar itself.
