Test plan
=========

The slice is checked at its ports by the testbench ``fdeq_slice_tb`` (``tb/fdeq_slice_tb.sv``), which holds the
design once as ``dut`` and compares it with the reference model ``fdeq_model_pkg`` (``model/fdeq_model_pkg.sv``).
Both were written from the interface specification and the number formats, framing, bank protocol and pipeline
sections of the plan, without the RTL. The testbench never looks inside the design.

Reference model
---------------

The model is untimed and bit-exact. It holds both tap banks of the four sub-filters, the bank pointer, the four
history banks with their valid flags, ``STEP``, the flags ``LOADED``, ``FROZEN`` and ``COMMIT`` pending, and the
sticky status bits. The testbench calls it at block starts, for every accepted word (filter output and history
write), at every error slot (update write), at block completion and interruption, at every edge with no block in
progress, and at the start and end of every register access. Output samples that depend on an unknown tap are not
compared, and each run prints how many samples were compared and how many were skipped (``INFO`` line). The
``taps`` run first checks the model against hand-worked cases of each number format (rounding, ties away from
zero, steps 0, 14 and 15, saturation).

A core reset returns the bank state to its reset state, in which the same bank of every sub-filter is active
(bank 0 in the model), and leaves the banks as they are, so every tap stays known in its bank. Only the update
writes in flight are lost to the model. A word sampled at edge n is written at edge n+7, and the reset takes hold
two edges after edge r, the first that samples ``rst_n`` low, so the words sampled up to r-5 are written. The
model takes the words sampled from r-8 to r+3 by an UPDATE or COPY block as unknown in the bank that the block
writes. ``STEP``, ``LOADED``, ``FROZEN`` and the status bits take their reset values.

The model applies the effect of a core register access only when the access ended without ``apb_pslverr``
(Interface, Core reset alone). An access that met a core reset, because it was set up before ``rst_n`` last
rose or while it was low, may have been carried out before that reset, which then undid its effect except on a
tap. The model keeps both outcomes open until a read back settles them or the next core reset ends them:

.. list-table::
   :header-rows: 1

   * - Access without ``apb_pslverr`` that met a core reset
     - Model after it
   * - ``STEP`` write
     - the written value or the reset value
   * - ``STATUS`` write of 1 to ``CORE_RESET``
     - ``CORE_RESET`` set or clear
   * - COMMIT
     - swapped with ``LOADED`` = 1, or neither
   * - tap write
     - the written tap, when the idle bank was the same before and after the reset, otherwise unknown in both banks
   * - read
     - the data as of the end of the access or as of the reset

Checking
--------

Every core clock cycle, ``spec_out_valid``, ``spec_out_first`` and ``spec_out_data`` are compared with the model,
where the word sampled at edge n is expected from edge n+9, and first and data must be 0 while valid is low. At
the first four edges with ``rst_n`` low, either the word in flight or an all-zero output is accepted, because the
reset takes effect after the synchronizer.

Every APB transfer is checked when it completes. ``apb_pready`` timing is free within a watchdog of 3,000 cycles
of ``pclk``. ``CTRL``, COMMIT reads and unlisted addresses are checked exactly. For a core register access the
testbench collects the results that the model allows at each core edge between the start of the transfer and its
completion, since the handshake can reach the core at any of them, and the observed ``apb_pslverr`` and
``apb_prdata`` must be one of them. A monitor checks that ``apb_prdata`` is 0 outside a completing read and that
``apb_pready`` stays low from the third ``pclk`` edge of an APB reset until two edges after it ends. A COMMIT write
must complete after its bank swap.

The interface specification leaves the outcome free in a few cases: ``FREEZE`` changing at a block start, and a
``STEP`` write or COMMIT meeting a block start. The testbench keeps its stimulus away from them and fails with
``BENCH FAIL stimulus:`` if it does not, so that such a run is never mistaken for a pass. The same holds for a
COMMIT cut by an APB reset, except in the case of ``apb_reset`` that is built on one. The testbench takes a COMMIT
as having reached the core one ``pclk`` period and three ``clk`` periods after its setup phase starts, and when the
APB reset comes earlier, the model leaves ``LOADED`` and the bank pointer open until the next core reset, and
every tap counts as unknown meanwhile.

The run ``core_reset_access`` takes each swept access out of the checks edge by edge and gives its answer to the
model when it ends. The model says whether the read data are allowed and applies the effect, and what is read back
afterwards must agree with the model. The sweeps of ``resets`` and ``dual_reset`` are checked edge by edge, where
``apb_pslverr`` is allowed at any edge that the core may see in reset, and the model then takes their effect by the
same rule. A COMMIT is followed edge by edge everywhere else, so a checked COMMIT that meets a core reset, or a block
start with ``FREEZE`` = 0 while ``LOADED`` is open, fails as a stimulus fault. Every run prints how many core
register accesses met a core reset, with and without ``apb_pslverr`` (``INFO`` line).

Stimulus is generated in the testbench from ``+seed`` by its own generator, so runs repeat across simulators and
from any start state. No input files are needed.

Release 1.3 (OUT_SAT)
---------------------

Release 1.3 made ``OUT_SAT`` as an ECO, with a patch that changed the RTL, this testbench and the model together.
Since release 1.4 the change stands in ``rtl/``, ``tb/`` and ``model/``, and every level runs the twelve runs.
The model sets ``OUT_SAT`` for every output group of which a word was clamped before rounding to 10 bits, and
clears it on a W1C write of bit 11 that the core serves at an edge without a clamp. A clear that races a clamp
leaves the bit unknown until a later clamp or a clean clear settles it. Where a tap is unknown, a clamp may
come from it, so bit 11 then goes unchecked until the next settled state: about 2,600 to 3,400 output groups of
each ``dual_reset`` run. Every ``STATUS`` read is compared with the model in every bit, and each read carries the
bits that the model did not know at its edge, which is slightly looser than the earlier check of bits 8 to 10.

The new run ``out_sat`` holds the same-edge rule (a clamp wins over a clear) with its sweep. A stream that clamps in
every group cannot show it, because the next group sets the bit again before any read. The sweep rests on the
rule of the interface specification (Register access) that a ``STATUS`` read and a ``STATUS`` write whose requests
rise in the same phase of ``pclk`` against ``clk`` are served at the same core edge, and keeps its ``pclk`` edges
at least 50 ps from the ``clk`` edges. The sweep sees the set edge only relative to that service edge, so a bit set
one edge late would pass. The other runs never clear ``OUT_SAT`` (their clears write 0x700), so
for them bit 11 is only checked to stay set and to clear with a core reset.

Each fault below was put into a copy of the patched RTL in turn, and ``out_sat`` failed on every one. The eleven
earlier runs pass with the fault "clear wins over a clamp at the same edge".

.. list-table::
   :header-rows: 1

   * - Fault
     - Output of ``out_sat``
   * - set term removed
     - ``read 0008: err 0 data 00000003, allowed {err 0 data 00000803}``
   * - a clear wins over a clamp at the same edge
     - ``OUT_SAT clear after a clear at the edge of a clamp``
   * - clamp not gated by the group's valid
     - read ``00000803``, expected ``00000003``
   * - +511 and -512 counted as clamped
     - read ``00000803``, expected ``00000003``
   * - output word 7 left out of the OR
     - read ``00000003``, expected ``00000803``
   * - no core reset of the bit
     - read ``00000901`` after the core reset, expected ``00000101``
   * - clear taken from write bit 10
     - read ``00000803``, expected ``00000003``

Release 1.5 (OUT_SAT_X and OUT_SAT_Y)
-------------------------------------

Release 1.5 adds ``STATUS`` bits 12 ``OUT_SAT_X`` and 13 ``OUT_SAT_Y`` as a metal-only ECO of release 1.4, and the
change's patch changes the RTL, this testbench, the model and the interface document together. The bench and model
in ``tb/`` and ``model/`` stay those of release 1.4, and the ECO levels ``fdeq_slice_eco_polsat`` and
``fdeq_slice_eco_polsat_1125`` read the patched copy.

The model keeps the two bits beside ``OUT_SAT`` and sets each from a clamp of its own output's four parts, by the
rule of ``OUT_SAT``. Where a part depends on an unknown tap, only that output's bit goes unchecked until the next
settled state, and a clamp known in the other output still sets that output's bit. A W1C write clears bits 8 to 13,
with the same rule for a clear that races a set. Two further checks hold the rule that ``OUT_SAT`` equals
``OUT_SAT_X | OUT_SAT_Y`` once all three have been cleared together. A ``STATUS`` write of 1 to bits 11 to 13 arms
them, and a write that clears one or two of the three disarms them. While armed, every ``STATUS`` read must show
the rule in its data, and the model must hold it at every edge where it knows all three bits. The run prints how
many reads it checked.

The new run ``pol_sat`` follows ``out_sat`` in one bench run (``+test=out_sat+pol_sat``), because sign-off's
design check allows at most twelve bench runs at a level. Tests joined by ``+`` run in turn, each from its own
power-up, and ``pol_sat`` takes the service edge that ``out_sat``'s sweep found rather than searching again. The
other runs never clear bits 12 and 13 by a write, so there the two bits are only checked against the model and to
clear with a core reset.

Release 1.6 (memory clock gates)
--------------------------------

Release 1.6 puts a clock gate in front of the clock pin of each of the 12 memories, inside the memory wrapper
``fdeq_sram_256x64``. The gate is enabled by the memory's chip enable, and ``scan_en`` is its test enable. The
testbench and the model are those of release 1.5. A memory that is clocked with its enable low keeps its output,
so a gate held open changes no output value and no register, only power, and no compare at the ports can see it.
A gate that drops an access loses a read or a write, which the compares see some cycles later.

The wrapper therefore checks the gate itself with the assertion ``memory_clock_by_access``. In functional mode
(test enable low) the memory must see a clock edge in exactly the cycles in which its enable is high. The edge
of each cycle is noted at the memory's clock pin and judged at the falling edge of ``clk``, against the enable that
the rising edge sampled. A cycle whose enable is unknown is skipped. Every bench run holds the assertion at all 12
memories, and a failed assertion fails the run. Copies of the RTL with the gate's enable changed were run through
sign-off's bench check (``signoff run signoff/fdeq_slice.toml --only lock,design,bench``):

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Gate enable in the copy
     - Runs failed
     - First failure
   * - ``enable | 1'b1`` (held open)
     - 12 of 12
     - ``memory_clock_by_access`` at ``u_history.u_hist0``, at 2 ns, in the reset that starts every run
   * - ``1'b0`` (every access dropped)
     - 12 of 12
     - ``memory_clock_by_access`` at the first access, at ``u_sf_xx.u_banks.g_bank[1].u_bank`` in ``workload``
       (313 ns), before any compare at the ports
   * - unchanged
     - 0 of 12
     - none

The open gate is kept as sign-off's fault ``memory_gate_open`` (``tests/faults/memory_gate_open.patch``), which
both top configurations plant in a copy of the project, and which must fail the bench check. It fails
``workload`` at the same assertion. The fault is what holds the assertion in place, because sign-off's mutants
check runs the design as the flattened netlist that Yosys writes, without assertions. A mutant on a gate's
enable alone changes only a memory's clock pin, which sign-off's rules replace (as proved to change no output)
or set aside (a RAM's idle pins), so such a mutant takes no part in the mutant figures.

The check is switched off while the wrapper's own test enable is high, so a gate held open through that input
is not seen. A copy with ``test_enable`` of ``u_history.u_hist0`` tied high passed all twelve runs. The testbench
holds ``scan_en`` low throughout.

The four-state reset check (``make check-reset``) switches the design's assertions off until both resets have
ended. A copy of its testbench with the 12 memory assertions switched on from the start passed in the
four-state simulator. Some memory enable was unknown in the first 5 core cycles, until the synchronized reset
took hold, and every enable was known from then on. The same copy with the gate held open failed at all 12
memories at 2,820 ps, with ``rst_n`` low. The reset check of the RTL (``make check-reset-rtl``) and ``make
check-latency`` pass, with 5 cycles from the error pins to the tap write. The partition's reset check passes on
its synthesized netlist, in place of the routed one, which was not built.

Sign-off's coverage and mutants checks on the RTL of release 1.6 gave these figures
(``signoff run signoff/NAME.toml --only design,bench,coverage,mutants``). No memory is reached by a survivor.
The mutants drawn in the wrapper and its enables (write enable stuck at 1, a history enable or a tap bank's read
grant stuck at 0, a wrong tap access bank) were all caught by the compares at the ports.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - All (bar 85%)
     - Control (bar 70%)
   * - ``fdeq_slice``
     - 544 of 547 (99.45%)
     - 187 of 188 (99.47%)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%), one more set aside
   * - ``fdeq_subfilter``
     - 156 of 156 (100%)
     - 38 of 38 (100%)
     - 27 of 30 (90%), one more set aside
     - 14 of 20 (70%), one more set aside

Every survivor is of a kind listed under Mutants below, and no run can catch it for the reason given there. At
the top they are the forced-on reset of ``u_sf_xy.u_update.u_new_tap_gate`` and the reset of
``u_sf_xx.u_tap_access.capture_q``. In the partition they are the forced-on reset of the new-tap and result gates,
the new-tap gate (two mutants) and the gradient gate always open, the operand and result gates open outside reset
and closed in it, and the resets of ``input_valid_q`` and ``gradient_update_q``. The two set aside in
the partition hold ``scan_en`` at 0 in the force-on of the result and error gates, the survivors of that kind in
the earlier draw. Sign-off names them after ``u_banks.g_bank[0].u_bank.test_enable``, which is the same net.

Release 1.7 (1.2 GHz grade)
---------------------------

Release 1.7 adds the 1.2 GHz grade. The RTL function, the testbench and the model are those of release 1.6, and
the bench is not changed for the new grade. Each grade's configuration names its own design file, whose period
the bench runs at, so the twelve bench runs and the gate-level runs are made at 941, 888 and 833 ps, and each
grade's power comes from its own workload run. Coverage and mutants depend on the RTL alone and run at every
grade's whole sign-off, with equal figures. CI runs the lock, design and bench checks of all six configurations.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it shows
   * - Sign-off of ``fdeq_subfilter``, ``_1125``, ``_1200``
     - the one partition layout against each grade's limits, with the bench at the grade's period
   * - Sign-off of ``fdeq_slice``, ``_1125``, ``_1200``
     - the one top layout against each grade's limits, each counting the partition's run of its own grade
   * - Flat timing (``make flat-timing``)
     - both levels together under each grade's constraints, in ``func`` and ``shift`` at SS and FF, with the
       worst crossings of the partition boundary and the error registers' hold and clock arrival
   * - Timing classes (``make timing-classes-*``)
     - the worst setup and hold path of each class at each level alone and flat
   * - Power at SS and FF (``make power-corners``)
     - each grade's stream power and static drop at the slow and fast corners, with both levels' drop added
   * - Hand-off check (``make check-handoff``)
     - the kit's timing models and constraints of every grade against sign-off's timing of the layouts

The wrapper's assertion ``memory_clock_by_access`` is switched off while the wrapper's test enable is high. Each
level's top module now asserts that the test enable of each of its own memory wrappers equals the level's
``scan_en`` in every cycle (``history_bank0_test_enable`` to ``history_bank3_test_enable`` at the top,
``tap_bank0_test_enable`` and ``tap_bank1_test_enable`` in the partition), so a wrapper whose test enable is tied
high fails every bench run. Copies of the RTL were run through sign-off's bench check:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Copy
     - Runs failed
     - First failure
   * - ``u_hist1`` with ``.test_enable(1'b1)``
     - 12 of 12
     - ``history_bank1_test_enable`` at the top
   * - the same, without the new assertions
     - 0 of 12
     - none, which is the gap that release 1.6 listed
   * - tap bank 1 of every partition with its test enable tied high
     - 12 of 12
     - ``tap_bank1_test_enable`` in ``u_sf_xx``
   * - unchanged
     - 0 of 12
     - none

The history bank copy is kept as sign-off's fault ``memory_test_enable_high``
(``tests/faults/memory_test_enable_high.patch``), planted by all three top configurations, beside
``memory_gate_open``. Synthesis and the equivalence proof pass over the assertions, and the partition's synthesized
netlist is the same as before them.

Release 1.8 (release verdict)
------------------------------

``make release`` runs every step in turn, and a step that fails no longer keeps the later ones from running. Sign-off
at all three grades, power at SS and FF and the hand-off keep their output and exit status in
``build/checks/verdicts``, and so does each own check, which runs through ``make verdict-NAME``. The own checks are
those of ``make own-checks``, ``check-rc``, ``check-rc-top``, ``check-handoff`` and ``stage-margins``. The release
ends with ``make release-verdict`` (``checks/release_verdict.py``), which finds each check's verdict line in its
output and reads the project's own rows of ``signoff/pending`` (keys without a colon). It fails the release when:

- sign-off, power or the hand-off ended with a nonzero status, which keeps sign-off's SIGNOFF PASS as the rule,
- an own check failed and the pending list has no row for it,
- an own check gave no verdict, listed or not,
- a listed check's figure on the run is worse than the figure in its row, or
- a row names no own check of the run.

The key of a check is its target's name without ``check-``, with underscores for dashes (``flat_timing_fdeq_slice``,
``stage_margins``). The layer RC check has two keys, ``rc_layers`` for every layer and the total and ``rc_paths``
for the worst path figure of the three grades, so that a row covers exactly one of them. ``check-rc-top`` judges
M7 alone under ``rc_m7``. A figure is an error in percent, and the larger magnitude is the worse. The last lines
name every check with one of these verdicts:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Verdict
     - Condition
     - Release
   * - PASS
     - the verdict line passes and the exit status is 0
     - goes on. A listed check that passes is reported as ``listed but passing: remove row KEY``.
   * - FAIL
     - the verdict line fails and the exit status is not 0
     - fails
   * - LISTED
     - as FAIL, with a row in the pending list. The run's figure is printed beside the row.
     - goes on, unless the figure is worse than the row's
   * - NO VERDICT
     - no record, no verdict line (a crash, a missing database, an unparsed log), or a line that the exit status
       contradicts
     - fails

The verdict stage was run on the routed layouts, sign-off reports and hand-off of release 1.7's release run (r23),
copied into a build of this tree. Those steps were taken from that build and not rerun, so the verdict was made
with ``RELEASE_STEPS=`` empty and judges the own checks alone. Every own check was run on them in that build, and
each case below changes one input:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Input
     - Status
     - Last line
   * - r23 as built, ``signoff/pending`` as committed
     - 0
     - ``RELEASE VERDICT PASS: 26 own check verdicts, 2 listed within their rows, 0 listed but passing``
   * - a copy of the pending list without the ``rc_paths`` row
     - 2
     - ``RELEASE VERDICT FAIL: rc_paths failed and is not listed``
   * - ``check-rc`` with ``RC_RESULTS`` at an empty folder
     - 2
     - ``RELEASE VERDICT FAIL: rc_layers gave no verdict; rc_paths gave no verdict``
   * - a copy of the pending list with a row ``rc_layers -3.4%``
     - 0
     - ``listed but passing: remove row rc_layers`` before the PASS line
   * - ``check-rc`` with ``RC_LAYER_FILE`` at a copy of the layer values whose resistance of M1 to M6 is raised
       by 25%
     - 2
     - ``RELEASE VERDICT FAIL: rc_paths 7.26% is worse than its row's 5.18%``

On r23 as built the two listed checks read their rows' figures exactly:

.. code-block:: text

   check rc_paths                     check-rc                           LISTED 5.18% on this run beside row 'rc_paths 5.18% against 5%'
         RC PATHS FAIL: worst 5.18% at fdeq_subfilter, fdeq_subfilter_1125, fdeq_subfilter_1200 (rst_n to u_banks.g_head[1].u_head_gate.u_icg/SE, 63.1 ps estimated, 59.9 ps extracted, +3.1 ps), limit 5%, 0 paths unpaired
   check rc_m7                        check-rc-top                       LISTED +35.7% on this run beside row 'rc_m7 +35.7% against 10%'
         RC LAYERS FAIL: worst M7 +35.7%, limit 10%, 1 figures failed

Two of the verdict lines that this release adds were seen to fail on r23's build as well. Flat timing of
``fdeq_slice`` with ``FLAT_ERROR_HOLD=50`` ends with ``FLAT TIMING FAIL: fdeq_slice, 1 of 10 figures violated``
(the error registers keep 12.8 ps of hold at FF), and the stage margins' summary of r23's tables with one endpoint's
placement slack removed ends with ``STAGE MARGINS FAIL: 100 of 100 endpoints at routing, unmatched by stage:
placement 1``. The floorplan checks and the two fault checks were seen to pass only.

The ``make release`` recipe itself was not run then, because it starts whole sign-off runs and the layout flow.
Its order of steps was read from ``make -n release``. Release run r24 then ran it whole: every step ran, and the
verdict failed on ``check-handoff`` alone (18 of 161 items, the top's timing model on the APB ports), with
``rc_m7`` listed at -18.9% beside its row, and ended with status 2.

Release 1.8 (layer RC and error clocks)
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - What it holds
     - Seen to fail
   * - ``make check-rc``
     - every routed layer of the partition within 10% of extraction, and the 100 worst setup paths of each
       grade's constraints within 5%, paired edge by edge, the worst of the three grades held
     - on r23's partition, ``RC PATHS FAIL`` at 5.18% under all three grades; on r23's database with release 1.8's
       values, 5.47% (941 ps) and 5.35% (888 and 833 ps)
   * - ``make rc-breakdown``
     - no verdict: the paths of one grade beyond 4% (or the five largest errors) and the ten worst register paths,
       stage by stage, estimate against extraction, with each net's lengths by layer and vias
     - stops when no check-rc results of the grade exist (``RC_FOLDER`` naming an empty folder)
   * - ``make rc-breakdown-top``
     - no verdict: each of the top's layers split into its length part and its part per micron, and M7 by net
     - stops on a DEF whose nets were all renamed and on a results folder with no routed database
   * - ``make error-clocks-fdeq_slice``, in ``make route-fdeq_slice``
     - on the routed top, every error register's lead at SS at least 5 ps inside sign-off's port skew at 833 ps,
       flat hold at FF into the error registers at least 5 ps, flat setup at SS at least 0, and the other paths
       of those registers met; only then is ``5_route.odb`` written
     - ``make error-clocks-fault-fdeq_slice`` (the buffers renamed) stops with FLW-0992 and writes no layout; a
       missing SPEF stops it with FLW-0990; on the first layout at 833 ps, whose tree step had left the data groups
       17 ps ahead, it found no choice within the limits and stopped the route stage
   * - ``make stage-margins``
     - every one of the 100 worst routed endpoints timed at every stage; a scan output is left out, and counted,
       before the chains are stitched (synthesis and floorplan)
     - with one endpoint's slack removed from r23's tables, and on release 1.8's partition before scan outputs
       were counted apart (``scan_out[1]`` unmatched at synthesis and floorplan)
   * - ``make check-clock-cells-cts-fdeq_subfilter``, ``-fdeq_slice``
     - every cell on a clock net of the clock-tree step's database is a clock gate or a BUF, INV or CKINVDC cell of
       x4 and up, so that a forbidden cell fails where it is placed even if a later stage replaces it
     - on the top's tree-step database made with the error-clock feeds that still held BUFx2: ``FAIL clock_cells: 1
       cells on clock nets are neither clock gates nor x4 repeaters: error_clkfeed_4 (BUFx2_ASAP7_75t_R)``
   * - the error-clock cell lists, in the tree step and in ``make error-clocks-fdeq_slice``
     - every cell of ``ERROR_CLOCK_BUFFERS`` and ``ERROR_CLOCK_FEEDS`` is one of the platform's ``CLOCK_BUF_CELLS``
     - the routed stage's script with a feed list holding BUFx2 stops with ``FLW-0957 ERROR_CLOCK_FEEDS holds
       BUFx2_ASAP7_75t_R, which is not one of the platform's CLOCK_BUF_CELLS``, and ``make cts-fdeq_slice`` with
       that list stops with FLW-0954, the same message
   * - ``make early-fault-fdeq_slice``, in CI after ``make early-fdeq_slice``
     - the top's early sign-off on its placed DEF, with the partition's views of the same build, fails a copy of the
       func constraints without the output delays of the scan outputs that the partitions drive
     - ``EARLY FAULT FAIL`` in a build folder that holds the top's placed DEF but no partition views; the same
       damaged copy passed sign-off's early run on the top's synthesized netlist without views, which CI ran before
   * - ``make flat-timing-fault``
     - flat timing marks a hold line ``VIOLATED`` when its worst hold lies between 0 and ``FLAT_HOLD`` (5 ps):
       func at FF of ``fdeq_slice`` with the hold uncertainty raised until the worst hold reads 2.5 ps
     - with ``FLAT_FAULT_HOLD=6`` the hold reads 6.0 ps, the line is ``MET``, and the target ends with ``FLAT HOLD
       FAULT FAIL``

Drain trials (the end of a COPY block against a tap access)
-----------------------------------------------------------

Two one-line faults in the core control passed every run of the bench. One declares the interrupt drain constant
two bits wide (``localparam logic [2:1] DRAIN_INTERRUPT = 3'd6``), so that it holds 2 and an interrupted block is in
progress for 4 edges after its last word instead of 8. The other takes AND for OR in the core's write-busy term,
so that a COPY block that has set ``FROZEN`` at its completion no longer refuses tap accesses in the 7 edges in
which it is still in progress. Each changes an outcome at the ports only within a few core edges of a block's end.
The scoreboard allows the outcome of every core edge that a transfer spans (Checking), tens of edges from the
setup phase to completion, so it allowed both outcomes, and no run placed an access in those windows on purpose.

The slice's bench is fixed by the specification, so the trials stand in a bench of their own,
``tests/fdeq_drain_tb.sv`` (``fdeq_drain_tb``), with the slice as ``dut`` and its own APB master and stream. It
has no reference model and compares no output word: it checks the ``apb_pslverr`` of each trial's access, a
refused read's data of 0, and ``STATUS``. The lines of the two faults in the RTL were read to choose where the
trials stand; the expected outcomes come from the interface specification and not from the RTL.

Each trial runs an UPDATE block and then a COPY block on the stream. ``FREEZE`` is cleared before the first
block and set during it, and a ``STATUS`` read during the first block must show ``LOADED`` 1 and ``FROZEN`` 0, so
that the second block starts as a COPY block. The access is set up at a ``pclk`` edge that lies, with the five
after it, at least 50 ps from every ``clk`` edge, so that in the RTL it is served at the fourth ``clk`` edge after
that edge (Interface, Register access), and the COPY block is placed so that its last word is sampled a chosen
number of edges before the edge that serves the access. After each trial ``STATUS`` must show ``LOADED`` 1 and
``FROZEN`` 1. The expected outcomes follow from four statements of the interface: a block is in progress until 8
edges after the edge that samples its last word (Bank protocol), a tap access is refused while an UPDATE or COPY
block is in progress or ``FROZEN`` is 0 (Tap access), an interrupted COPY block leaves ``FROZEN`` clear until it
ends (Block modes), and an access sees the flags as they stood before the edge that serves it (Register access).

.. list-table::
   :header-rows: 1
   :widths: 26 16 22 36

   * - COPY block
     - Edges after its last word
     - Access
     - Expected
   * - complete
     - 2, 5, 8
     - tap write, read, write
     - ``apb_pslverr``: ``FROZEN`` is 1, but the block is in progress
   * - complete
     - 9
     - tap read and tap write
     - carried out
   * - interrupted after 100 words
     - 6
     - tap read
     - ``apb_pslverr``: ``FROZEN`` is still 0
   * - interrupted after 100 words
     - 7
     - ``STATUS`` read
     - ``LOADED`` 1 and ``FROZEN`` 0
   * - interrupted after 100 words
     - 9
     - tap write
     - ``apb_pslverr``: ``FROZEN`` is set at this edge, after the access sees it
   * - interrupted after 100 words
     - 10
     - tap read and tap write
     - carried out

The trials at 8 and 9 edges after a complete block and at 9 and 10 after an interrupted one stand on the
boundaries, so a served edge one off from the one that the interface states fails them. ``+block=complete`` or
``+block=interrupted`` runs one kind of trial; the default runs both.

The bench runs in three places:

- ``make check-drain`` runs it in the four-state simulator on the RTL at 0.941, 0.888 and 0.833 ns and ends with
  ``DRAIN PASS`` or ``DRAIN FAIL``. A period passes when its log holds ``BENCH PASS`` and ``INFO 10 trials`` and no
  ``BENCH FAIL``, so a missing simulator or a run cut short fails. CI runs it with the partition's checks, and it
  is an own check of the release (``make own-checks``, key ``drain``). ``DRAIN_RTL`` names a changed copy of the
  RTL.
- The three top configurations name it as an extra bench (``+block=complete`` and ``+block=interrupted``), so
  sign-off's coverage and mutants checks run it beside the slice's bench outside a release. Sign-off's bench check
  does not run an extra bench, and at a release coverage and mutants count the slice's bench alone.
- The two faults are sign-off faults of the three top configurations, ``drain_interrupt_narrow``
  (``tests/faults/drain_interrupt_narrow.patch``) and ``write_busy_and`` (``tests/faults/write_busy_and.patch``).
  Each runs ``make check-drain`` on a copy of the project with the patch applied and expects the line of its first
  refused trial.

The bench has not been run on the synthesized or routed netlists. The trials were first written into the slice's
bench as a test of their own (tree ``4bd8f79``). That tree failed sign-off's lock check in CI, because that bench
is fixed by the specification, and it was undone; run r26 records both trees.

Results on tree ``c7c0f1d`` (run r26):

- ``make check-drain`` passed at the three periods, and failed at all three with either fault applied to a copy of
  the RTL: the narrow drain constant at the tap read 6 edges after an interrupted COPY block, the ``STATUS`` read
  at 7 (``0x0303``, ``FROZEN`` 1) and the tap write at 9, and the write-busy fault at the three refused accesses
  2, 5 and 8 edges after a complete one. With ``SIM_EXE`` naming a missing program it failed at every period.
- Verilator, with sign-off's build options, gave the same outcomes at the three periods, with and without the
  faults.
- Sign-off's faults check (``signoff run signoff/fdeq_slice.toml --only faults``) passed all five faults, the two
  new ones on the lines named above.
- Sign-off's coverage and mutants checks with the extra bench gave what the slice's bench gives alone: lines
  99.45% and branches 99.47%, mutants 29 of 30 and control 19 of 20 with one set aside.

Runs
----

A run is selected by ``+test=NAME`` and ``+seed=N`` (default 1). ``+period_ns=X`` sets the ``clk`` period (default
0.941 ns), and ``pclk`` runs at 10 ns. Each run starts with both resets asserted together, and prints
``BENCH PASS`` as its last line when nothing failed.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - Checks
     - Covers
   * - ``workload``
     - Distinct random taps loaded into all 2,048 entries while frozen, COMMIT, distinct steps per sub-filter
       (3, 5, 6, 4), ``FREEZE`` cleared, then 16 back-to-back UPDATE blocks with random spectrum and aligned errors.
       Blocks 0 to 2 after COMMIT have no qualified error, blocks 3 to 15 are qualified in every word. Prints
       ``FIGURE power_from_ns`` and ``power_to_ns``, the edges of the first update write of block 3 and the last of
       block 14, taken as 7 edges after the sampling edge of the word (ERR_LAG plus the 5-cycle update latency).
       The window holds 12 UPDATE blocks with the stream running at both ends. Prints ``FIGURE cycles_per_block``,
       measured at the output between the starts of blocks 3 and 14, and ``FIGURE stream_start_ns`` and
       ``stream_end_ns`` around the stream. Ends with a freeze while idle and a readback of the adapted taps.
     - throughput, R6, R10 (all four sub-filters)
   * - ``taps``
     - Model cases. Both taps of a bank word in all four sub-filters, read-modify-write keeping the neighbour,
       ``apb_paddr[1:0]`` ignored, unlisted addresses, unused bits of ``CTRL`` and ``STEP``, read-only status bits.
       Taps of +32767, -32768, 32760 to 32767 and neighbours filtered in HOLD blocks. Steps 14, 13, 15, 0 and then
       0, 1, 14, 2 with crafted spectrum and errors that give ties at steps 13 and 14, saturating step-0 updates,
       and a readback of the 16-bit taps.
     - R9, R10, Registers, Tap access
   * - ``frames``
     - UPDATE blocks interrupted after word 3 and after word 100, each followed by a full block. An UPDATE block
       followed at once by a one-word block and a new block one cycle later, and the same with one idle cycle. An
       interrupted block followed by the three blocks whose errors pair with it. Misaligned, late, doubly marked,
       gapped and missing error blocks, error words outside slots, a first marker outside any block, stray words
       after a complete and after an interrupted block, and a block without a first marker. ``SPEC_FRAME`` and
       ``ERR_FRAME`` with write-one-to-clear.
     - R1, R8, S4, Framing, Error port
   * - ``review``
     - COPY, idle gap, tap load of bins 0 to 11, COMMIT at once, unfreeze, and the next blocks compared in every
       bin. The same after an interrupted UPDATE block, and with the stream restarted at once after COMMIT, so that
       blocks run back to back after every swap.
     - R1, R2 (exercised), R6
   * - ``modes``
     - Freeze during an UPDATE block with COPY and HOLD following back to back, accesses and COMMIT refused while
       adapting. COMMIT during HOLD blocks at three offsets, then tap reads and writes at once. COMMIT with blocks
       back to back and ``FREEZE`` cleared about 50 cycles after the swap. Freeze during an UPDATE block with the
       stream stopping after it, readback and COMMIT. Freeze while idle, loads, and the stream restarting before
       COMMIT (HOLD, loads kept). An interrupted COPY block followed at once by COPY, and one followed by an idle
       gap (FROZEN at once, then HOLD). COMMIT pending when the stream stops. Unfreeze at three offsets within a
       block. ``FREEZE`` cleared while ``FROZEN`` is still set, with accesses still served.
     - R5, R6, R7, S1, S2, S5, Bank protocol
   * - ``resets``
     - Core reset of 4 edges at every ``clk`` edge of a STATUS read, a tap write and a ``STEP`` write, each
       followed by an access in the first ``pclk`` cycle after ``rst_n`` rises and a check of the reset values.
       The same at each of 70 ``clk`` edges of a STATUS write of 0x700, with a first marker on the error pins at
       the fourth edge after ``rst_n`` rises, the first that takes words. A clear that ends with ``apb_pslverr``
       was not carried out, so ``ERR_FRAME`` and ``CORE_RESET`` must then read as set.
       Core reset of 4 edges in mid-block while adapting with the stream running on: ``CORE_RESET``, ``FROZEN``,
       ``LOADED`` = 0, ``STEP`` = 0xFFFF, ``CTRL`` served throughout, HOLD blocks with ``FREEZE`` = 0 leaving loaded
       idle taps untouched, tap reload, COMMIT and resumed adaptation. A core reset with the bus idle.
     - R3, R4, Core reset alone, Register access
   * - ``apb_reset``
     - APB reset of 4 edges in mid-block while adapting: ``FREEZE`` returns to 1, the next block is COPY, ``STEP``,
       status and banks are kept. APB reset at each of 14 ``pclk`` cycles of a tap write, a tap read, a ``STEP``
       write and a status clear, each followed by an access in the first cycle after the reset ends; a cut write
       must have left the old or the new value. Twelve times after a core reset: a COMMIT waiting for a block
       start during HOLD blocks, cut by an APB reset 1 to 6 ``pclk`` cycles after its setup phase, then a STATUS
       read started in the first cycle after the APB reset ends, which must wait for the COMMIT and end without
       ``apb_pslverr``.
     - APB reset alone, Register access
   * - ``dual_reset``
     - Both resets together, with random offsets and lengths of at least the minimum, from a random point of the
       traffic and during a random access, six times per seed; then reset values, a HOLD block and clean status.
     - R4, Minimum lengths
   * - ``core_reset_access``
     - Core resets of 4 edges of ``clk`` at 10 phases, in steps of one ``clk`` cycle after a falling ``pclk``
       edge, and of 5, 9 and 20 edges at 4 phases. Around each reset a STEP write, a COMMIT write of 1, a tap
       write, a STATUS read, a STATUS write of 0x100 and a tap read, with the setup phase in every ``pclk`` cycle
       from 3 before ``rst_n`` falls to 5 after it rises. The tap accesses use the bank that is idle in the reset
       bank state, and a marker tap in each bank shows a COMMIT swap. The marker is first read back after a core
       reset. After each access STEP, STATUS, the tap, its neighbour or the marker are read back and compared with
       the model, and a read's data with what the model allows. Prints a ``VIOLATION`` line for each breach and a
       summary per access kind and setup cycle.
     - Core reset alone, Register access

   * - ``out_sat``
     - Single groups with one word clamped, each of the eight words
       (real and imaginary of both bins of both polarizations) positive and negative, and parts that round to
       exactly +511 and -512, which are not clamped. ``OUT_SAT`` read set, cleared by W1C and read clear, a
       stream that never clamps with the bit staying clear, and a core reset clearing it. A sweep that clears the
       bit with the last clamp one core edge before, at and one edge after the edge that serves the write. Trials
       stand a whole number of both clock periods apart (9.41 us at 941 ps), so every access is served at the same
       offset from its setup edge; reads find that edge first. Every ``STATUS`` read is compared with the model.
     - ``OUT_SAT``, Filter (release 1.3)
   * - ``pol_sat``
     - Release 1.5's patched bench only, run after ``out_sat``. The clamp taps in both banks, committed and then
       copied by an UPDATE block at step 15. A W1C of one bit leaving the other two, and a joint clear. Full-scale
       idle data and stray words with ``spec_out_valid`` low, which set nothing. Each of the eight parts alone,
       clamped (high, low, a tie that rounds past +511, a value just below -512) and just inside the range (+511,
       a tie that rounds to -512), setting ``OUT_SAT_X``
       for parts 0 to 3 and ``OUT_SAT_Y`` for parts 4 to 7. Clamps of both outputs in two words of a block, in one
       word, in every word of three blocks while the bits are cleared and read, and a hot X or Y input on
       diagonal taps. A clear of each bit with its clamp one core edge before, at and one edge after the edge that
       serves the write. ``STATUS`` polled and cleared under sparse clamps, then a core reset in the last block, an
       access in the first cycle after it and the sparse stream running on. Crossed taps of 8192 + 8192j
       (a gain of sqrt 2, h_xx = h_yy = 0): a hot Y input sets ``OUT_SAT_X`` alone and a hot X input
       ``OUT_SAT_Y`` alone. Real crossed taps of 8192 (a gain of 1) with a full-scale Y input: nothing set.
     - ``OUT_SAT_X``, ``OUT_SAT_Y``, M4, Filter and Registers (release 1.5)

Runs in the design description
------------------------------

The bench is run with these argument sets, twelve runs at every level since release 1.4. The first eleven take
about 7.7 s together in Verilator. Sign-off's bench check takes about 30 s with its build.

``+test=workload``, ``+test=taps``, ``+test=frames``, ``+test=review``, ``+test=modes``, ``+test=resets``,
``+test=apb_reset``, ``+test=dual_reset +seed=1``, ``+test=dual_reset +seed=2``, ``+test=dual_reset +seed=3``,
``+test=core_reset_access``, ``+test=out_sat``.

The ECO levels of release 1.5 run the same list with ``+test=out_sat+pol_sat`` in place of ``+test=out_sat``, on
the patched copy of the RTL, bench and model. Sign-off's gate-level runs at those levels take the patched RTL's
synthesized netlist and the ECO'd top's final netlist. Release 1.5's runs are recorded with its release run.

Results
-------

In run r20 (release 1.4), sign-off's bench check ran all twelve runs at the four levels and both periods, and its
gate-level runs passed on the synthesized and final netlists of both levels. Coverage reached 100% of lines and
branches in the partition and 99.43% of lines at the top, and the mutants were caught at 86.7% (control 70.0%) in
the partition and 96.7% (control 95.0%) at the top. The figures below are those of the first eleven runs.

Each run was built from the RTL of release 1.1 with the sign-off options of Verilator (``--x-initial unique``)
and run at 0.941 ns, and each was also run in the four-state simulator. All eleven also pass in the partition's
bench check, which runs them with ``u_sf_xx`` as the design under test. The workload measures 256 cycles per block,
at the limit of 256. The times are Verilator's wall times in sign-off's bench check.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Four-state simulator
     - Time (Verilator)
   * - ``workload``
     - pass
     - pass
     - 0.5 s
   * - ``taps``
     - pass
     - pass
     - 0.8 s
   * - ``frames``
     - pass
     - pass
     - 0.7 s
   * - ``review``
     - pass
     - pass
     - 0.5 s
   * - ``modes``
     - pass
     - pass
     - 0.8 s
   * - ``resets``
     - pass
     - pass
     - 1.2 s
   * - ``apb_reset``
     - pass
     - pass
     - 0.6 s
   * - ``dual_reset +seed=1``
     - pass
     - pass
     - 0.6 s
   * - ``dual_reset +seed=2``
     - pass
     - pass
     - 0.4 s
   * - ``dual_reset +seed=3``
     - pass
     - pass
     - 0.5 s
   * - ``core_reset_access``
     - pass
     - pass
     - 1.0 s

Because the taps now stay known over a core reset, the runs with core resets compare more output samples than
before:

.. list-table::
   :header-rows: 1

   * - Run
     - Compared before
     - Compared now
     - Not compared now
   * - ``resets``
     - 10,776
     - 15,656
     - 240
   * - ``apb_reset``
     - 10,240
     - 31,184
     - 3,632
   * - ``dual_reset +seed=1``
     - 1,152
     - 1,915
     - 11,093

In ``core_reset_access`` 319 accesses met a core reset and ended without ``apb_pslverr`` (Verilator), and in
``resets`` 164. A ``STEP`` write among the latter may now read back as the written value or the reset value,
where the earlier model demanded the reset value.

The first version of the APB monitor failed ``apb_reset`` (131,182 ns) and ``dual_reset +seed=2`` (33,172 ns) in
Verilator. When ``presetn`` falls while a core read is in flight, the master drops ``apb_psel``, and in the two
``pclk`` cycles before the synchronized reset reaches the slave, the design still answers the dropped read with
``apb_pready`` high and its data on ``apb_prdata``. The interface specification now states that answer, which the
master ignores, and the monitor accepts ``apb_prdata`` with ``apb_pready`` high in the 2.5 ``pclk`` periods after
``presetn`` falls. The design was not changed. Both runs then passed in Verilator (sign-off's bench check) and in
the four-state simulator.

The checks were also seen to fail: each fault from the design review was put into a copy of the model in turn (filter tap
wrapping instead of saturating, rounding half up instead of away from zero, ``LOADED`` kept over a core reset, a
valid history flag after an interrupted block, history flags kept over a COMMIT swap, COPY with ``FROZEN`` set, no
``FROZEN`` when the stream stops, bins 0 to 7 from the old bank after COMMIT). Against the unchanged design, the
run that covers each fault then failed (``taps``, ``taps``, ``resets``, ``frames``, ``modes``, ``modes``,
``modes``, ``review``). The same runs also pass from random and all-ones start states (``+verilator+rand+reset``).

The two reset cases added for the mutants below were seen to fail on copies of the RTL. With a refused request
that also clears ``ERR_FRAME``, the STATUS-write sweep of ``resets`` failed at 28 of its 70 offsets. With
``hub_seen_low_q`` read inverted, the cut COMMIT of ``apb_reset`` failed in 8 of its 12 trials, where the STATUS
read ended with ``apb_pslverr``. With that flag reset to 1, so that a request left high across a core reset is
carried out, the ``STEP`` read after the ``STEP``-write sweep of ``resets`` failed at 31 of its 40 offsets and the
STATUS-write sweep at 8 of its 70.

The model's part around a core reset was also seen to fail. With a copy of the RTL in which the core reset keeps
the bank pointer, ``resets``, ``apb_reset``, ``dual_reset +seed=2`` and ``core_reset_access`` failed, where the
bench before this change failed only ``core_reset_access``. With the model's lost writes narrowed to the words
sampled from r-2 on, ``resets`` failed, and from r-4 on every run passed. A copy of the model that applied an
access ended with ``apb_pslverr`` failed ``core_reset_access`` (120 breaches) and ``modes``, and one that never
took an access as carried out before a reset failed ``core_reset_access`` (149) and ``resets``.

Run r13: release 1.0
~~~~~~~~~~~~~~~~~~~~

On release 1.0's RTL ``core_reset_access`` failed (run r13). Every breach was an access that ended with
``apb_pslverr`` although it was carried out, and no read broke the rule. The four-state simulator found
70 instead of 73 because it orders coinciding clock edges differently. Most were set up in the first ``pclk`` cycle
after ``rst_n`` rises, or while it is low: the request reaches the core after its reset has ended, is carried out,
and the APB side then answers with an error because it sees the reset. The tap writes set up 2 or 3 cycles before
``rst_n`` falls were finished by the core before the reset, but the APB side saw the reset before the
acknowledge. The breaches in Verilator, by access and setup cycle (trials per cell in parentheses):

.. list-table::
   :header-rows: 1

   * - Access
     - 3 before
     - 2 before
     - 1 before
     - ``rst_n`` low
     - 1 after
     - 2 to 5 after
   * - STEP write
     - 0 (22)
     - 0 (22)
     - 0 (22)
     - 0 (15)
     - 10 (22)
     - 0 (88)
   * - COMMIT write
     - 0 (22)
     - 0 (22)
     - 0 (22)
     - 2 (15)
     - 10 (22)
     - 0 (88)
   * - tap write
     - 9 (22)
     - 19 (22)
     - 0 (22)
     - 2 (15)
     - 10 (22)
     - 0 (88)
   * - STATUS clear
     - 0 (22)
     - 0 (22)
     - 0 (22)
     - 1 (15)
     - 10 (22)
     - 0 (88)
   * - STATUS read, tap read
     - 0 (44)
     - 0 (44)
     - 0 (44)
     - 0 (31)
     - 0 (44)
     - 0 (176)

The bench as it is now, with the rule in the model, still fails on a copy of release 1.0's RTL. It finds 72
breaches in Verilator and 69 in the four-state simulator, all of the same kinds and setup cycles. Its trials fall
at slightly different phases, because it reads the marker back once more at the start and resets the core again
after every breach. With those two changes taken out of a copy, it gives the 73 and 70 breaches of run r13 again,
trial by trial.

.. list-table::
   :header-rows: 1

   * - Access
     - r13, Verilator
     - r13, four-state
     - now, Verilator
     - now, four-state
     - release 1.1
   * - STEP write
     - 10
     - 10
     - 11
     - 11
     - 0
   * - COMMIT write
     - 12
     - 10
     - 10
     - 9
     - 0
   * - tap write
     - 40
     - 39
     - 40
     - 40
     - 0
   * - STATUS clear
     - 11
     - 11
     - 11
     - 9
     - 0
   * - STATUS read, tap read
     - 0
     - 0
     - 0
     - 0
     - 0

Mutants
-------

Sign-off draws mutants from the RTL and runs the bench on each, at the top and, through the top's bench, in
``u_sf_xx`` for the partition. With release 1.1's RTL and this bench, sign-off 1.6d gave the figures below
(``signoff run --only bench,coverage,mutants`` at both levels). They equal those of release 1.0's RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - All (bar 85%)
     - Control (bar 70%)
   * - ``fdeq_slice``
     - 29 of 30 (97%)
     - 19 of 20 (95%), one more set aside by sign-off's rule
   * - ``fdeq_subfilter``
     - 26 of 30 (87%)
     - 14 of 20 (70%)

Before the two reset cases, the top caught 27 of 30 and the same 19 of 20. The survivors that they catch are a
refused request that also clears ``ERR_FRAME`` (``resets``) and ``hub_seen_low_q`` read inverted (``apb_reset``).
Read inverted, the flag toggles while a request waits. A request left high across a core reset is still decoded
with the flag clear and refused, so the ``STEP``-write sweep cannot show this mutant, but a request that waits for
a COMMIT cut by an APB reset is refused or served depending on how many cycles it waited. The partition's verdicts
did not change.

The survivors are listed below. Most of them concern the clock gates that are forced on while the core reset is
asserted, and no functional run can reach them, because no register behind these gates has a reset. Each of
these registers holds datapath values and is read only while it holds the value of its last enabled load, even
with its gate open in every cycle, so a gate that stays closed in reset or opens in other cycles changes no output.
With the force-on removed from every gate, all runs in both simulators and the four-state reset simulation still
pass.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Gate
     - Registers behind it, none with a reset
     - Read only
   * - ``u_history.u_wdata_gate``
     - ``hub_wdata_q``
     - by a history bank write, which ``hist_write`` selects at the edge that loads it
   * - ``u_update.u_error_gate``
     - ``error_mode_q``, ``error_addr_q``, ``error_bank_q``, ``error_step_q``, ``error_qual_q``, ``error_q``,
       ``history_q``
     - by the gradient registers, at the edge after ``error_update_q`` rises with the load
   * - ``u_update.u_gradient_gate``
     - ``gradient_addr_q``, ``gradient_bank_q``, ``gradient_step_q``, ``zero_delta_q``, ``gradient_tap_q``,
       ``gradient_re_q``, ``gradient_im_q``
     - by the new-tap registers and ``write_enable``, at the edge after ``gradient_update_q`` rises with the load
   * - ``u_update.u_new_tap_gate``
     - ``write_addr``, ``write_data``
     - while ``write_enable``, loaded at the same edge, is set
   * - ``u_tap_access.u_operand_gate``
     - ``write_q``, ``bank_q``, ``bin_q``, ``wdata_q``
     - from ``read_q`` on, which rises at the loading edge, while the top holds the operands until ``tap_done``
   * - ``u_tap_access.u_result_gate``
     - ``tap_rdata``, ``access_data``
     - in the cycle of ``tap_done`` or ``write_back_q``, both set at the loading edge
   * - ``u_banks.g_head[k].u_head_gate``, k = 0 to 3
     - ``g_head[k].entry_q``
     - on a head hit, which needs ``head_valid[k]``, a flag with a reset on the ungated clock

The synchronous core reset lasts at least two edges (Interface, Minimum lengths). A control flag that has lost its
reset is harmless when it follows a flag that the reset clears at its first edge, so that it is 0 from the second
edge, and when everything it drives has a reset of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - Level
     - Draw
     - Survivor
     - Why no run catches it
   * - top
     - all
     - ``u_sf_xy.u_update.u_new_tap_gate`` not forced on in reset
     - No register with a reset behind the gate (table above).
   * - top
     - control
     - ``u_sf_xx.u_tap_access.capture_q`` without its reset
     - Follows ``read_q``, which the reset clears at its first edge, so it is 0 from the second. ``write_back_q``
       and ``tap_done`` have resets, and the result gate is open in reset anyway.
   * - partition
     - all
     - ``u_tap_access.u_result_gate`` test enable stuck at 0
     - Changes the gate only while ``scan_en`` is high, which functional operation never drives.
   * - partition
     - all
     - ``u_tap_access.u_operand_gate`` open outside reset, closed in reset
     - The operands are loaded in every cycle, but the top holds them from the request until ``tap_done``, so
       they are the same whenever they are read (table above).
   * - partition
     - all
     - ``u_update.u_new_tap_gate`` always open
     - Loaded in every cycle, read only while ``write_enable`` is set (table above).
   * - partition
     - all
     - ``u_update.u_gradient_gate`` always open
     - Loaded in every cycle, read only at the edge after ``gradient_update_q`` rises (table above).
   * - partition
     - control
     - ``input_valid_q`` without its reset
     - Follows ``word_valid``, whose register in the top's control the reset clears at its first edge, so it is 0
       from the second. ``read_update_q`` and ``head_hit`` have resets, and the one extra bank read changes no
       stored tap.
   * - partition
     - control
     - ``u_update.gradient_update_q`` without its reset
     - Follows ``error_update_q``, which the reset clears at its first edge, so it is 0 from the second.
       ``write_enable`` has a reset, and the new-tap gate is open in reset anyway.
   * - partition
     - control
     - ``u_tap_access.u_result_gate`` not forced on in reset
     - No register with a reset behind the gate (table above).
   * - partition
     - control
     - ``u_update.u_error_gate`` test enable stuck at 0
     - Changes the gate only while ``scan_en`` is high, which functional operation never drives.
   * - partition
     - control
     - ``u_update.u_new_tap_gate`` not forced on in reset
     - No register with a reset behind the gate (table above).
   * - partition
     - control
     - ``u_tap_access.u_result_gate`` open outside reset, closed in reset
     - Loaded in every cycle, but read only in the cycle of ``tap_done`` or ``write_back_q``, when it holds the
       value of the loading edge (table above).

Sign-off set aside one more control mutant at the top by rule, without proof. It is the result gate of ``u_sf_yy``
not forced on in reset, the partition's survivor of the same kind.

A mutant that let a ``CTRL`` write happen outside the setup phase survived the first draw, because the bench drove
address, direction and data 0 on the idle bus. The idle bus now keeps the last address and carries random
direction and data, and that mutant is caught.
