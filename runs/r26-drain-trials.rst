r26: drain trials at the end of a COPY block
============================================

The drain trials (Test plan, Drain trials) place a tap access or a ``STATUS`` read on the one edge that serves it,
a chosen number of edges after the last word of a COPY block. They were made on two trees on one machine on the
same day. No release run was made, and the RTL, constraints and flow are release 1.8's (tree ``b8f4252``).

Tree ``4bd8f79``: the trials in the slice's bench
-------------------------------------------------

The trials were first written into ``tb/fdeq_slice_tb.sv`` as its test ``drain``, run after ``modes`` as
``+test=modes+drain``. Sign-off's bench check passed its twelve runs, its gate-level check passed
``modes+drain`` on release 1.8's synthesized and final netlists at all six levels, rebuilt from the tree to run
r25's final DEFs, and its faults check caught both new faults on ``modes+drain`` (the fault
``spare_group_removed`` ended in an error there, in a clone without a routed top). CI on a clean clone of the next tree, ``6800cc9``, failed
at its first step, sign-off's lock check of the partition, because the slice's bench is fixed by the
specification::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 8 locked files are missing or changed: tb/fdeq_slice_tb.sv

Tree ``c7c0f1d`` restores the locked bench and moves the trials into ``tests/fdeq_drain_tb.sv``.

Tree ``c7c0f1d``: the trials in a bench of their own
----------------------------------------------------

``make check-drain`` (the four-state simulator, on the RTL) on the working copy of ``c7c0f1d``::

    drain trials at 0.941 ns: pass
    drain trials at 0.888 ns: pass
    drain trials at 0.833 ns: pass
    DRAIN PASS: 10 trials at each of 0.941 0.888 0.833 ns

With ``DRAIN_RTL`` naming a copy of the RTL with ``tests/faults/write_busy_and.patch`` applied (the lines at
0.888 and 0.833 ns are the same but for their times)::

    BENCH FAIL t=1391.300 ns tap write served 2 edges after the last word of the complete COPY block: pslverr 0, expected 1
    BENCH FAIL t=2491.300 ns tap read served 5 edges after the last word of the complete COPY block: pslverr 0, expected 1
    BENCH FAIL t=3561.300 ns tap write served 8 edges after the last word of the complete COPY block: pslverr 0, expected 1
    BENCH FAIL 3 mismatches in the drain trials
    DRAIN FAIL: trials failed at 0.941 0.888 0.833 ns

With ``tests/faults/drain_interrupt_narrow.patch`` applied, in Verilator at 0.941 ns with sign-off's build
options::

    BENCH FAIL t=6861.300 ns tap read served 6 edges after the last word of the interrupted COPY block: pslverr 0, expected 1
    BENCH FAIL t=7931.300 ns STATUS read served 7 edges after the last word of the interrupted COPY block: 00000303 (err 0), expected LOADED 1 and FROZEN 0
    BENCH FAIL t=9031.300 ns tap write served 9 edges after the last word of the interrupted COPY block: pslverr 0, expected 1
    BENCH FAIL 3 mismatches in the drain trials

The same check with the simulator's path naming a missing program ended with ``DRAIN FAIL: trials failed at 0.941
0.888 0.833 ns``. The release verdict, run on a verdict folder that held only ``check-drain``, read ``check drain
... PASS`` on the RTL and ``drain failed and is not listed`` on the write-busy fault.

Sign-off's faults check (``signoff run signoff/fdeq_slice.toml --only faults``), in the working build that holds
release 1.8's layouts, rebuilt from the tree to run r25's final DEFs (sha256 ``8d09e594e16973605856...`` for the
partition, ``f17dfede3af5cb243ca4...`` for the top). Its summary line and the items of ``report.json``, cut short::

    PASS  faults       5 of 5 items passed, 173 s
    write_busy_and pass the command exited with 2 and printed 'tap write served 2 edges after the last word of the complete COPY block: pslverr 0, expected 1'
    drain_interrupt_narrow pass the command exited with 2 and printed 'tap read served 6 edges after the last word of the interrupted COPY block: pslverr 0, expected 1'
    spare_group_removed pass the command exited with 2 and printed 'FAIL group_count'
    memory_gate_open pass caught by bench:run/test=workload: %Error: fdeq_sram_256x64.sv:60: Assertion failed in ...
    memory_test_enable_high pass caught by bench:run/test=workload: %Error: fdeq_slice.sv:128: Assertion failed in ...

Sign-off's checks of the sources with the extra bench (``--only lock,design,bench,coverage,mutants``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 21 s
    PASS  coverage     3 of 3 items passed, 77 s
            note: lines: 99.5% by the design's own bench alone, which is what binds at a release
    PASS  bench        16 of 16 items passed, 90 s
    PASS  mutants      2 of 2 items passed, 189 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The drain bench was not run on the synthesized or routed netlists.
