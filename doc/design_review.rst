Design review
=============

The plan's review before design work took three independent readings of only the requirements and the plan:
ordinary streaming; limits, errors and mode changes; the budgets. A second reading of the
plan against the requirements followed (S1 to S5), and a reading of the 1.125 GHz grade (G1 to G4). Every finding below was checked against the plan. The table
gives the failing case, its severity, the fix, and the run or check that covers it. Bench runs are named by their
``+test`` argument and listed in the test plan.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The filter took words 0 to 3 from the head buffer in every block after an UPDATE or COPY block. After COPY,
       an idle gap, a tap load and an immediate COMMIT, the next block filtered bins 0 to 7 with the old taps and
       the update wrote them back, so the loaded taps were lost. An interrupted UPDATE block left the head buffer
       holding idle-bank words while the old bank stayed active.
     - serious
     - The filter takes a word from the head buffer only when its bank is being written in that cycle, which can
       only happen right after a swap (plan, Head buffer). After a COMMIT or an interruption it reads the bank.
     - bench runs ``review`` and ``frames``, bins 0 to 7 against the model
   * - R2
     - The head buffer was fixed at four words while the plan left spare latency. One more update stage puts the
       write of word 255 in the cycle where the next block reads word 4 from the same one-port bank.
     - serious
     - ``HEAD_DEPTH`` is derived as write edge minus read edge inside the partition and fixed before hardening.
       History realignment only after the bank output.
     - assertion in the partition (no bank sees two accesses in a cycle) on every bench run
   * - R3
     - A core reset alone with ``FREEZE`` = 0 made the next block an UPDATE block, adapting from undefined taps
       with tap access refused and no sign to software.
     - serious
     - ``LOADED``, cleared by a core reset and set by COMMIT; UPDATE needs ``LOADED`` = 1. A core reset leaves the
       core frozen and sets ``CORE_RESET``.
     - bench run ``resets``: core reset in mid-block while adapting, then status, HOLD, reload and resumed adaptation
   * - R4
     - A synchronous reset cannot reach flip-flops behind a closed clock gate, so ``FREEZE``, the steps and the
       update path's write enable could start random after power-up with the bus idle.
     - serious
     - Flip-flops with reset values stay on ungated clocks, and the clock gate is forced on while its domain's
       reset is asserted; the reset lengths count it.
     - bench run ``resets`` at the minimum lengths, the four-state reset simulation and gate-level runs from random
       and all-ones starts in sign-off, for the flip-flops with reset values, which are all on ungated clocks. No
       case covers the force-on of any clock gate, so R4 is covered only for those flip-flops. No gate has a
       flip-flop with a reset behind it, and every run passes with the force-on removed (test plan, Mutants).
   * - R5
     - A COMMIT deferred to the next block start and followed by a tap write let the read-modify-write land on the
       bank that had just become active, against the filter's reads.
     - serious
     - Tap access only while ``FROZEN`` with no UPDATE or COPY block in progress; the COMMIT write completes only
       after the swap.
     - bench run ``modes``: COMMIT during HOLD blocks, then tap reads and writes at several offsets
   * - R6
     - The block boundary was written as one event, although a block's last reads and writes overlap the next
       block's first words by up to seven cycles.
     - minor
     - Mode, bank, step and qualification travel with each word, and each side switches when word 0 reaches it.
     - bench runs ``workload`` and ``modes`` with back-to-back UPDATE, COPY and HOLD blocks
   * - R7
     - ``FREEZE`` set with the stream idle never reached ``FROZEN``, so every tap access failed until traffic
       resumed.
     - minor
     - ``FROZEN`` is set at any edge where ``FREEZE`` is 1, no block is in progress and none starts; the
       interface document states what the idle banks then hold.
     - bench run ``modes``: freeze and readback with the stream idle
   * - R8
     - Qualifying the history by three complete blocks since reset paired an interrupted block's error with older
       samples, and used errors made with the taps from before a COMMIT.
     - minor
     - A valid flag for each history bank, set by a complete write, cleared by reset, by an interrupted write and
       by COMMIT.
     - bench run ``frames``: an interrupted block and the three blocks whose errors pair with it
   * - R9
     - A tap of 32760 to 32767 rounds to 2048 and wraps to -2048 in 12 bits.
     - minor
     - The filter tap is saturated to +-2047.
     - bench run ``taps`` with +32767, -32768 and 32760 to 32767
   * - R10
     - The step was stated as zero for unqualified words, the gradient used the conjugate of the tap, step 15 moved
       taps one way, step 14 rounded ties with a bias, and the history half of each sub-filter was not stated.
     - minor
     - Zero delta for unqualified words; conj(q_(j-3)); ties away from zero; step 15 stops the update; the routing
       table of inputs, history halves and errors.
     - model unit cases at steps 0, 14 and 15 and at ties; bench runs ``taps`` and ``workload`` with distinct taps
       in all four sub-filters
   * - R11
     - One lane cannot carry 256-word blocks with no ready and no gaps.
     - minor
     - The plan states that a one-lane build would take 512 cycles a block and is not made.
     - none needed, ``LANES`` = 2
   * - R12
     - M7, the top's only signal layer over the partitions, is vertical, so error pins outside the north channel
       could not reach their registers, and the spine was sized without the routing past the inner history banks.
     - minor
     - Error pins within the north channel's span; the spine height from the first synthesis's pin counts, 50 um
       at least.
     - floorplan check in CI; global-route overflow of the top
   * - R13
     - Hold at the fast corner into the 12 SRAMs needs about 20 ps of padding on each of their 888 input pins.
     - minor
     - Area allowance in the floorplan.
     - sign-off hold at the fast corner on both levels

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``FROZEN`` already set (a freeze with the stream idle, or a core reset), the next block was a COPY
       block, which wrote the old active taps over taps that software had just loaded.
     - serious
     - A block is a COPY block only while ``FROZEN`` is clear.
     - bench run ``modes``: freeze while idle, load, restart the stream before COMMIT
   * - S2
     - ``FROZEN`` was never set when the stream stopped after a freeze, or after an interrupted COPY block, and a
       COMMIT waited for a block start that might never come.
     - serious
     - ``FROZEN`` whenever ``FREEZE`` is 1, no block is in progress and none starts; every block, HOLD and
       interrupted ones included, is in progress until 8 edges after the edge that samples its last word;
       COMMIT swaps at the next block start or when no block is in progress; an interrupted COPY block is
       followed by COPY again.
     - bench run ``modes``: freeze during an UPDATE block with the stream stopping after it; COMMIT with the stream
       stopped; interrupted COPY
   * - S3
     - The top's IR-drop analysis gave the four partitions no current, so both levels could pass at 1% each while
       the real drop was above 2%.
     - serious
     - At the top each partition instance draws its own workload power, SRAMs included; sign-off takes a hardened
       block's power from its own run unless the configuration gives ``macro_mw``.
     - sign-off ``ir`` at the top, which counted each partition with the 13.47 mW of its own run; the top's grid
       was strengthened over the partitions' supply pins to meet its share (run r08); ``make check-ir-sum`` adds
       the two levels
   * - S4
     - A head-valid flag set at a block's last write came after the next block's first reads, and one cleared by
       an interruption let a later block read a bank with writes still pending.
     - serious
     - The port rule of the head buffer, which needs no flag (plan, Head buffer).
     - partition assertions; bench run ``frames``: UPDATE block, a block interrupted after one word, a new block
       one cycle later
   * - S5
     - A COMMIT swap at a block start cleared the history flags before the previous block's last history write set
       its own flag, so an error made with the old taps qualified against the new ones.
     - minor
     - The flags are set when a block completes at the ingress and cleared by the swap at a later edge; the clear
       wins if both meet.
     - bench run ``modes``: COMMIT with blocks back to back and ``FREEZE`` cleared 50 cycles after the swap

The budgets that the first reading recomputed and found to hold: about 200 ps left for the error input's wire to
its register, about 390 ps for the spectrum input, about 350 ps for the spectrum output, about 640 ps from the SRAM
read to the tap register after the 240 ps access, five cycles from the error pins to the tap written, a partition
utilization of 51.5% at 132 x 66 um, partition pins at about 0.23 um pitch and south-edge pins at about 0.11 um
pitch.

Review of release 1.0
---------------------

Release 1.0 (tree f83d0cb) was read again against the requirements after its sign-off. The rows below are
fixed in release 1.1, the first by an ECO of the top (see the ECO section of the flow document).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A register access set up in the 2 cycles of ``pclk`` before the APB side saw a short core reset reached the
       core after that reset and was carried out, and the APB side still ended it with ``apb_pslverr``. A tap
       write cut by the reset could be in its bank and end with ``apb_pslverr`` too. Software could not tell
       whether a write took effect. Bench run ``core_reset_access`` on release 1.0's RTL (run r13).
     - serious
     - ``apb_pslverr`` means "not carried out" (Interface, Core reset alone). The core answers every request,
       also in reset, and the APB side relays that answer instead of ending the access when it sees the reset.
       In reset the core refuses what it has not carried out, and answers a tap access whose bank access is
       made as done.
     - bench run ``core_reset_access`` (every kind of access, minimum and longer resets, every setup cycle from
       3 before to 5 after the reset, several clock phases), at both levels
   * - V2
     - The workload power of 1.0 averaged a run of 146 us in which the stream ran for 2.9 us, so power and the
       IR drop that the limits hold were those of a nearly idle slice.
     - serious
     - Sign-off's power window covers 12 UPDATE blocks back to back with qualified errors
       (``power_from_ns`` to ``power_to_ns`` of the workload run).
     - sign-off ``power`` and ``ir`` at both levels; ``make power-corners``; ``make check-ir-sum``
   * - V3
     - The hand-off carried edited copies of the kit's sequential libraries, which are the kit's files, not the
       block's.
     - minor
     - The edit is a script that integration runs on its own copy of the kit; the manifest names the kit's files.
     - ``make check-handoff`` runs that script on the installed kit

Review of the 1.125 GHz grade
-----------------------------

The plan's 1.125 GHz speed grade was read against the requirements before its layouts were made. Rows G1 to G4 hold
what that reading found.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Power and IR drop of the faster grade taken from the workload at 941 ps (window 124,311 to 127,202 ns,
       3,072 cycles of 0.941 ns) read the top at 0.991% and passed. At 888 ps the top reads about 1.04% at TT and
       1.28% at SS, over its 1.0% share.
     - serious
     - Each grade has its own design file, so the bench and its workload run at that grade's period, and the
       faster top counts the faster partition's power (the ``report`` key of its partition macro).
     - sign-off ``power`` and ``ir`` of ``fdeq_slice_1125`` and ``fdeq_subfilter_1125``, with the window at
       124,270 to 126,998 ns (3,072 cycles of 0.888 ns); ``make power-corners`` at SS and FF of both grades
       (run r18)
   * - G2
     - Error registers moved to the north end of the spine, 51 um further from the ``err_in`` pins, add about
       57 ps to a path that keeps only 13 ps at 888 ps (235 ps used of 248 ps).
     - minor
     - The error registers stay fenced at the die's north edge, and this path gets no hold padding.
     - sign-off's port budget on ``err_in_*`` at ``fdeq_slice_1125``; the top's floorplan check in CI
   * - G3
     - The new top, laid out from RTL with a new grid, fails the ``[frozen]`` table that the 1.0625 GHz
       configuration kept against release 1.0's layout.
     - minor
     - The 1.0625 GHz configuration drops that table, and both grades sign off the same new layout.
     - sign-off of ``fdeq_slice`` with ``--release`` in the release run (run r18)
   * - G4
     - The plan ruled out an added stage, yet a stage on the update side keeps the port timing and the 8-cycle
       bound (latency 6, head buffer 5 words).
     - minor
     - Kept as the fallback, to be added only when a run shows that the update path cannot close without it.
       Run r16 closed the update class at +38 ps without it, so no stage was added and the latency stays 5 cycles.
     - partition placement at 0.888 ns with the 100 worst paths read by class (run r16); ``make check-latency``

Review of the ECO of release 1.2
--------------------------------

The plan's ECO that adds ``STATUS.OUT_SAT`` to release 1.2's top was read against the requirements, the locked
limits of ``fdeq_slice_eco_sat`` and ``fdeq_slice_eco_sat_1125`` and the figures of run r18, before the ECO was
scripted. Rows E1 to E7 hold what that reading found.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The routed top has every free row site filled with filler and decap cells, so a new cell has no free site
       until fill is taken out. Counted as start cells, the fill removed and placed again would break the
       ``[frozen]`` placement item and the 2% cell budget.
     - serious
     - The ECO stage takes the fill out, places the new cells with every other cell locked, and fills again.
       Sign-off counts fill apart from ``cells_added`` and ``cells_removed``. ``placement`` is left out of the
       frozen keep with its reason, and the goal ``cells_moved`` at most 0 holds that no start cell moves.
     - sign-off's ``frozen`` and ``goals`` at both ECO levels (run r19)
   * - E2
     - 2% of 6,837 placed cells is 136.7, so a budget of 137 cells added and removed is 2.004%.
     - minor
     - The goal is at most 136.
     - sign-off's ``goals`` at both ECO levels (run r19)
   * - E3
     - SDFH has only QN, so chain 8 of 805 flops returns ``scan_in[8]`` inverted. With the new flop it has 806
       flops and returns it as shifted in, so test patterns of release 1.2 for chain 8 fail in every bit.
     - minor
     - The claim that no cycle at a port changes holds for the functional mode. The Interface and the
       Integration notes give chain 8 as 806 flops, not inverting.
     - ``make eco-checks`` (the scan shift simulation of the ECO's netlist, every flop on a chain)
   * - E4
     - The plan names no clock for the new flop. The nearest leaf at the hub may be the gated clock of the
       request or response copies, which would lose a clamp while the bus is idle.
     - minor
     - The new flop takes the leaf net of a register of the ungated ``clk`` tree in the same block of the RTL,
       found by the clock that the patched RTL gives it. ``clock_tree`` stays in the frozen keep, with the new
       flop as its only exception.
     - sign-off's ``frozen``, ``clocks``, ``equiv`` and ``rtl`` at both ECO levels (run r19)
   * - E5
     - Only the reached cones are mapped, so no netlist of the whole patched RTL exists for the equivalence check.
     - minor
     - Make applies the same patch to release 1.2's synthesized netlist, which the ECO configurations name as
       ``files.synth``. ``rtl`` compares the layout with the patched RTL itself.
     - sign-off's ``equiv`` and ``rtl`` at both ECO levels (run r19)
   * - E6
     - The east register takes the saturated word, so the clamp terms can only come from the sum registers at
       the hub. ORed beside the east registers, eight terms would cross the die and one bit come back.
     - minor
     - The RTL forms the terms from the hub's sum registers, and the ECO places each new cell near its fan-in, so
       the OR and the flop stand beside the sum registers and the ``STATUS`` read path.
     - the ECO's worst paths through the new cells (run r19); top setup at both grades
   * - E7
     - A W1C clear meets a clamp at the same edge only on one core edge that the handshake fixes. With a clamp in
       every group, a read after the clear gives 1 under either precedence, so no bench run tells the rule from
       its mutant.
     - minor
     - The bench's run ``out_sat`` finds the core edge that serves a ``STATUS`` access, then clears the bit with
       the last clamp one edge before, at and one edge after it (test plan, Release 1.3).
     - bench run ``out_sat`` on the patched RTL, which fails on the mutant in which the clear wins

The budgets that the reading recomputed and found to hold: the set path at SS takes about 550 ps with 5% OCV in
its worst arrangement, against 860 ps at 888 ps and 913 ps at 941 ps, and the read-data and clear paths take
about 335 and 300 ps. Hold has only the sticky loop and the scan input as short paths. About 85 mapped cells
with up to 20 repeaters fit the 136, and SLVT stays under 9% of the top. Power rises by under 0.05 mW, so the
drop stays about 0.72% at SS against the top's 1.0% share. Die, ports, block rate and latency do not change.

Review of the spare cells and release 1.4
-----------------------------------------

The plan's section on spare cells and the re-layout of release 1.4 was read against the requirements, the whole plan
and release 1.3's measured figures, hunting faults at limits, errors and mode changes and against the budgets. Row P0
comes from a reading of release 1.2's layout. Each row was checked against the plan and the project's scripts and
figures, and the plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P0
     - The plan put the partitions' clock pins within about 20 um of the hub. They stand on the spine's edges at
       the partitions' inner corners, and half of the 50.22 um spine is 25.1 um, so release 1.2 measured 26 um.
     - minor
     - The plan gives about 26 um, at the inner corners.
     - the top's floorplan check, whose clock-pin item bounds the distance
   * - P1
     - A re-layout with 1.3's pin scripts fixes only ``clk``. The pin placer orders and places the other pins
       within their spans after a first placement, which the spares change; release 1.2's re-layout moved every
       pin but ``clk`` in that way. None of the four configurations would catch it.
     - serious
     - The floorplan places every pin at its layer, position and size in 1.3's abstract. Both abstracts are
       committed as interface views, and sign-off compares each level's new abstract with its view.
     - sign-off's ``rebuilt`` at all four levels in the release run (run r20)
   * - P2
     - About 8 groups at the top leave logic beyond 25 um. A hold buffer in the west bank gap at (30.2, 60) is
       39.4 um from a group at the ingress, the error fence stands 47 um above the spine's rows and the APB port
       buffers 51 um below them.
     - serious
     - About 8 groups in the hub region, one in each bank gap, one or two at each end of the spine, one by the
       error registers and one by the APB registers.
     - the spare check's distance item at both levels, seen to fail with a group removed
   * - P3
     - The top's pool is smaller than the fixes that it has needed. ``OUT_SAT`` took 75 cells and a flop and
       release 1.1's register-access change 280 cells and 4 flops, both at the hub and the control side, while 8
       groups leave about 40 gates within 25 um of the hub.
     - serious
     - About 10 groups within 25 um of ``u_ctrl`` and the combiner's hub registers, about 20 at the top (4% of its
       standard-cell area). A larger change goes back to the placement ECO.
     - the spare check's count of gates and flops within 25 um of ``u_ctrl``; release 1.5's ECO
   * - P4
     - A refit does not give half of the 10% bar. The fit rounds each value up to 0.005 fF/um (up to +4.3% on M6
       and +2.6% on M2), and M2 moved from +1.4% on the layout that it was fitted to (run r06) to +8.9% on the
       888 ps layout (run r18) with the same values.
     - serious
     - Fit at 0.001 fF/um, judge on the rebuilt, signed-off partition, and fit and rebuild once more on a miss.
     - ``make check-rc`` on the release run's partition (run r20)
   * - P5
     - The partition's stitch script chains every SDFH and the top's chain 8 takes every flop on ``clk``, so the
       spare flops would be stitched in. Left out by hand, the floorplan check's scan-swap and chain items would
       fail.
     - minor
     - Both stitch scripts and the scan check leave out ``spare_*``.
     - the scan check (every other flop on a chain) and the shift simulation through every chain
   * - P6
     - The group by the APB registers has ``clk`` flops, but the logic there runs on ``pclk``, so using one would
       move its clock pin.
     - minor
     - That group's spare flops are on ``pclk``.
     - the spare check's list of each spare flop's clock
   * - P7
     - A manifest cannot hold its own SHA-256.
     - minor
     - The manifest's checksum stands in a small file beside it, which the hand-off check reads.
     - ``make check-handoff``, which fails on a one-bit change of the manifest

Review of the metal-only ECO of release 1.4
-------------------------------------------

The plan's metal-only ECO that adds ``OUT_SAT_X`` and ``OUT_SAT_Y`` to release 1.4's routed top was read against
the requirements, the whole plan, the tables above, release 1.4's RTL, spare, scan and ECO scripts, runs r19 and r20
and the kit's RVT timing tables at SS, hunting faults in ordinary operation, at resets, scan and clears, and against
the spare pool and the timing budgets. Each row was checked against the plan and the project, and the plan carries
each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan put each output's OR at the spine's east end, but the clamp conditions come from the combiner's hub
       registers, so the set path would cross about 99 um twice. An x1 spare into 15 fF costs about 140 ps a leg at
       SS over a local hop, about 296 ps with OCV, against the +267.9 ps that release 1.3's compare path kept at
       888 ps. A tapped net also loads a driver that a metal-only change cannot size, on paths into
       ``east_data_q`` where the top keeps +19.0 ps.
     - serious
     - The ECO finds the condition nets and their drivers first and places each output's gates by those drivers.
       A leg longer than 30 um is driven from a spare BUFx2. The slack before and after is reported at every
       endpoint fed through a tapped net or a used spare. No tap is isolated through a buffer, because the groups
       near the drivers hold one BUFx2 each and the legs take them, so the table shows the load's cost.
     - sign-off timing of ``fdeq_slice_eco_polsat_1125``; ``make eco-timing-fdeq_slice`` (setup at SS and hold
       at FF in both modes, at 888 ps, on the connected database before routing)
   * - M2
     - The scan check leaves out every ``spare_*`` flop, so the ECO'd chain 8 holds two flops more than it counts
       and the shift simulation fails. Taking the free spares from the ECO's list would break the rebuilt base top,
       since the frozen stitch scripts would chain the two used spares and its DEF would no longer equal run r20's.
       Release 1.3's stitch rule would pick the used spare's group neighbour, a free spare on no chain, as the scan
       neighbour.
     - minor
     - The stitch scripts stay as released. The ECO finds its neighbour by walking chain 8 from ``scan_in[8]``,
       never through a spare. The checks tell a free spare from a used one in the netlist, since a free spare's
       inputs are on its tie net.
     - ``make check-scan-fdeq_slice-eco`` (chain 8 at L on the released top and L + 2 on the ECO'd top, every
       other chain unchanged) and its shift simulation through every chain; the SHA-256 of the rebuilt release
       1.4 DEFs against those that run r20 records
   * - M3
     - The spares and tie nets carry don't-touch marks, on which OpenROAD refuses to connect or disconnect a pin,
       so the first move of a spare input off its tie net stops with an error. Clearing every mark, as release
       1.3's script did at its end, would ship release 1.5 with no free spare protected.
     - minor
     - The mark is cleared only on the used spares and the tie nets that they leave, and set again. The spare
       check holds the mark on every free spare and counts a group as whole only when all its cells are free.
     - the ECO's log with no database error (``flow/scripts/eco_metal.tcl`` stops on a pin of a don't-touch
       net); ``make check-spares-mark-fault``, which must fail on a copy with one free spare's mark cleared
   * - M4
     - The flags name output polarizations, not the gains ahead of the slice. With crossed taps (h_xy = h_yx =
       8192, h_xx = h_yy = 0) a hot Y input would clamp out_x and set ``OUT_SAT_X``.
     - minor
     - The interface document states that bits 12 and 13 refer to the combiner's outputs, and that software maps
       them to input gains through the active taps. The case as written cannot clamp, since a real tap of 8192
       is a gain of exactly 1. The bench uses crossed taps of 8192 + 8192j (a gain of sqrt 2), and also checks
       that real crossed taps of 8192 with a full-scale Y input set nothing.
     - bench run ``out_sat+pol_sat`` at both ECO levels

The reading recomputed these budgets and found them to hold. If each part's condition were one net, each output's
OR would take 4 NOR2 and 4 NAND2, which two groups hold and one does not. The control side takes 6 or 7 gates a
bit, so the change takes 20 to 36 gates. The read-data OR adds about 50 to 70 ps against the +149.9 ps that bit 11
keeps. The next state ``rst & (set | q & ~clr)`` keeps a set against a clear at the same edge, and ``OUT_SAT``
equals ``OUT_SAT_X | OUT_SAT_Y`` after a joint clear and across a core reset. ``scan_en`` gains one load against
+61 ps. One spare BUFx2 a group covers the shift hold, where release 1.3's flop needed one buffer to reach
+19.1 ps, and two more inverting stages keep chain 8's polarity. With spares used in place and no fill, placement
or repair step, the frozen table needs no exception. An x1 spare into up to about 120 um of wire stays under the
kit's 320 ps slew limit.

The reading counted 110 gates and 22 ``clk`` flops in 11 whole groups within reach of the hub, with the ``pclk``
group g25 left out. The spare check finds that those 11 groups include g25, so the ``clk`` pool within reach is 10
groups, 100 gates and 20 flops, which still holds the change.

Review of the power recovery of release 1.6
-------------------------------------------

The plan's power recovery, which gates each memory's clock by its access, was read against the requirements, the
whole plan, release 1.5's RTL, clock tree scripts and power reports, and the kit's clock gate and memory timing
tables at SS, TT and FF, hunting faults in the gate's edge, in the balance of the gated memories against the
registers around them, and at reset and scan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - An ICGx1 in the wrapper driving the memory's 25 fF clock pin gives an edge of about 250 ps (SLVT) to 360 ps
       (RVT) at SS and 170 to 220 ps at TT, against sign-off's 60 ps clock slew limit at TT and the memory's own
       227 ps. The tree builder skips a net with one sink, the repair fixes no clock slew and ICG cells are not
       to be used by the repair, so the weak gate would stay.
     - serious
     - The wrapper names ICGx8DC, which drives the pin and its wire with no buffer, and which joins the simulation
       models, the equivalence checker's black-box list of ECO points and the floorplan's swap of clock gates to
       SLVT. The gates are moved beside the memory's clock pin after the tree is built.
     - sign-off's clocks and electrical checks at all four levels in run r22; the memory clock report's gate
       slew and delay (``make memory-clock-report-fdeq_subfilter``, ``-fdeq_slice``)
   * - W2
     - Nothing balances a gated memory clock, because the builder skips the net behind each gate. A gate that
       lands with the registers leaves the memory inputs 60 to 78 ps short of hold at FF. The partition's step
       that takes register clock pins of macros off the net would take each tap bank off its gate, and dropping
       the history's step would lose the banks' 20 ps hold uncertainty.
     - serious
     - Both levels' memory clock steps are rewritten as one: each memory stays on its gate, the gate's clock pin
       leaves the net before the tree is built and is hung on the input net of the nearest leaf buffer after it,
       the 20 ps hold uncertainty stays on the memory's clock pin, and the memories' clock arrivals against the
       registers that feed them and take their output are reported at SS and FF. No hold padding saving is
       claimed beyond the counts of hold buffers that the layouts show.
     - the tree step's memory clock report; hold at FF in sign-off at all four levels and flat hold in run r22
   * - W3
     - A reset force-on at the memory gates would put ``rst_n`` on their SE pins. In the partition ``rst_n``
       arrives with 577 ps of the 888 ps spent outside, and a gate beside a tap bank's clock pin, 62 to 66 um from
       the ``rst_n`` pin and clocked about 145 ps early, would land at about 0 to -20 ps on the partition's worst
       path at 888 ps. The assertion would also fire in every reset.
     - serious
     - The memory gates' test enable is ``scan_en`` alone, with no reset force-on. A memory holds nothing that a
       reset must reach, and a write at the edge where reset takes hold reaches the bank through its own enable.
     - sign-off timing of ``fdeq_subfilter_1125`` in run r22; the bench's reset runs with the wrapper's assertion
       ``memory_clock_by_access`` in force

The reading recomputed these figures and found them to hold. The memory's view charges 1.345 pJ on each edge of its
clock pin with no enable condition, which gives 2.858 mW a memory at 1.0625 GHz and 3.026 mW at 1.125 GHz. The
stream window reads a history bank in every cycle, so exactly two history banks are idle, worth 5.72 and 6.05 mW
against the 4.85 and 5.03 mW that the targets need. Every memory enable comes from registers, and the gate enable's
setup at 888 ps passes by hundreds of ps. A memory that is not clocked keeps its output, and the read paths select
by registered selects, so no port cycle, register or read value changes through UPDATE, COPY and HOLD blocks, swaps,
head cycles, tap load and readback, and the first cycle after reset. Scan shift clocks every memory.

Speed grade 1.2 GHz of release 1.7
----------------------------------

The plan's 1.2 GHz grade was read against the requirements, the whole plan, the locked limits of the new grade, the
constraints and runs r16, r18 and r22, hunting faults against the budgets at 833 ps. Each row was checked against
the plan and the repository's figures, and the plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Flat timing at 888 ps is +33.3 ps against at least +36.6 ps in the partition alone and +53.9 ps at the top
       alone, so the flat worst path crosses the boundary and its top side takes at least 580 ps. At 833 ps the
       partition's 65% outside share is 541 ps, so that path reads about -22 ps flat while both levels pass alone.
     - serious
     - The boundary is budgeted again in picoseconds at 833 ps from the flat report of r22's layouts. Both levels
       are laid out at 833 ps, the top against the whole crossing through the partition's 833 ps views, which
       cuts the top's side to the share, and the share stays at 65%. Every trial of either level is also timed
       flat.
     - flat timing at 833 ps in func and shift, SS and FF, with the worst crossings split into their top and
       partition sides before and after (run r23); sign-off of ``fdeq_subfilter_1200`` and ``fdeq_slice_1200``
   * - T2
     - The fallback update stage (a copy of the edge-5 group and a fifth head word, about 210 flops and 75 um2 a
       partition) lifts a core fixed at 52% starting utilization past the floorplan check's 53.5%, and its clock
       pins and leaves cost about 1.2 mW against 1.0 and 1.2 mW to spare under the slower grades' power goals.
     - serious
     - No register stage is added. The update class closes by moving logic between its existing registers, and
       at 833 ps it closed with the flow alone, so the RTL is unchanged for timing.
     - the floorplan check in CI; sign-off's power at TT of ``fdeq_slice`` and ``fdeq_slice_1125`` against the
       goals 91.1 and 94.8 mW (run r23)
   * - T3
     - A later clock at the error registers was said to be paid by a full cycle to the partitions, but the next
       stage is the hub's edge-3 registers, and the same skew is taken from the error port's hold (+14.9 ps flat
       at FF, no hold padding allowed there) and from the chip's skew window against the transform block (about
       16 ps at 833 ps).
     - minor
     - The skew at the error registers is held to about 10 ps at FF, and flat hold at the error registers keeps at
       least 5 ps. The error registers are clocked earlier than the others by their own clock buffers, fed from
       higher up the tree, and the paths from the error pins are kept free of hold buffers.
     - flat hold and the error registers' clock arrival at all three grades, from flat timing's report; sign-off's
       port budget on ``err_in_*`` at ``fdeq_slice_1200`` (run r23)
   * - T4
     - The plan took the partition's register paths from the ``rst_n`` input path (+36.6 ps at 888 ps), which
       keeps +17 ps at 833 ps by its 35% share. Register classes were last reported at +38 to +41 ps at 888 ps
       (r16), about -14 to -17 ps at 833 ps.
     - minor
     - The plan quotes the register classes by their own share, the whole period for register paths and 35% for
       partition ports.
     - the partition's worst paths by class at placement and in sign-off at 833 ps (``make timing-classes-*``,
       run r23)

Layer RC of release 1.8
-----------------------

The plan's section on the layer RC was read against the requirements and the whole plan, hunting faults against
the limits of the correlation, the new layout at 833 ps and the release rule. Each row was checked against the plan
and the repository's figures, and the plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix in the plan
     - Test or run that covers it
   * - L1
     - On the 60 ps reset paths 5% is 3.0 ps and a 4% fit bar 2.4 ps, 0.6 ps apart, while the same paths moved
       from 3.62% (r22) to 5.18% (r23), 1.56 points, between layouts. A fit that meets 4% and then moves as r23
       did reads about 5.6% on the release run.
     - serious
     - The 4% bar is judged on the new layout that the values give, never on the layouts fitted, and each path is
       also given in ps.
     - ``make check-rc`` on the release run's routed partition, paths in % and ps (run r24)
   * - L2
     - The estimate already uses the rules' sheet value of a minimum-width wire, which OpenRCX uses too, so a
       resistance fitted per layer over global-route length rises wherever routed wire is longer than its global
       routes and lengthens an estimate that already reads about 3 ps long.
     - serious
     - Resistance is fitted per layer only where the breakdown shows a whole layer's resistance term off. Any new
       set of values is first applied to r23's routed database, and the paths shown with it, before a layout is
       made.
     - ``make rc-breakdown`` on r23's partition; ``make check-rc`` on r23's database with the new values (run r24)
   * - L3
     - A fit of total extracted capacitance over total global-route length reproduces the fitted layouts exactly,
       so a 5% layer bar on those layouts cannot fail and predicts nothing about the new one.
     - serious
     - A fit's figures are judged only on the layout that it gives, which was not in the fit.
     - ``make check-rc`` on the new partition (run r24)
   * - L4
     - M7 read -1.3%, +17.3%, +40.8% and +35.7% with the same value, a spread of 1.43 against the 1.22 of a 10%
       window, so no single value holds it on every layout, and the best one leaves about 17.6%.
     - serious
     - M7 is taken apart by length against global route and by capacitance per micron, fixed at its cause where
       the breakdown gives one, and judged on the new top. A miss stays listed with its cause.
     - ``make rc-breakdown-top`` on the tops of r20, r22 and r23; ``make check-rc-top`` on the release run's top
       (run r24)
   * - L5
     - With the path figure listed, a release run that reads 5.6%, or whose correlation gives no verdict, would end
       with status 0 and hand off the new database, although r23 is better and only one attempt was made.
     - serious
     - The release fails on any own check without a verdict, listed or not, prints a listed figure beside its row
       and reports a listed check that passes. A row carries its figure, cause and attempts, and no release is
       made from a layout whose listed figure is worse than release 1.7's.
     - ``make release-verdict`` on a copy whose pending list lacks the row and on a correlation run with no routed
       database, both seen to fail (test plan, release 1.8)
   * - L6
     - The path figure names no grade. At 941 ps the register paths gain 108 ps of slack and the partition's
       input paths only their 35% share, 37.8 ps, so the 100 worst paths at the requirements' own clock hold more
       short boundary paths, where 5% is about 3 ps.
     - minor
     - The 100 worst paths are chosen under each grade's constraints, and the worst figure of the three is held.
     - ``make check-rc`` under the constraints of all three partition levels (run r24)

The figures that the reading recomputed and found to hold: the four reset paths' 3 ps on 60 ps is 5.3% by the
rounded delays and 5.18% by the report, the move between r22 and r23 is about 0.9 ps on such a path, and the fitted
capacitance is extracted capacitance over global-route length, so it folds length differences between the two
routers into the value.
