Implementation flow
===================

The partition ``fdeq_subfilter`` is built by OpenROAD-flow-scripts from a netlist of the project's own synthesis
step, with the project's platform copy, constraints and hook scripts. The tools README in ``tools/`` names the programs that
run each step.

Platform
--------

``flow/setup_platform.sh`` (``make platform``) copies the installed ASAP7 platform to
``build/platform/asap7_fdeq`` and only narrows it:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Vt order
     - RVT, LVT, SLVT (RVT gives the flops, tie cells and clock buffers)
   * - Cells not used
     - the kit's own list (all ``xp`` drives, which are the ones below x1, and ``x1p5``, SDF and ICG cells),
       plus ``DFFHQx4`` and ``DFFASRHQNx1``, which have no scan twin
   * - Clock cells
     - the ICG cells, BUF cells of x4 and up, INV and CKINVDC cells of x4 and up, in the first Vt
   * - Routing
     - M7 at most (a partition sets M6); a setting that reaches M8 or M9 stops the flow
   * - Layer RC
     - ``flow/asap7_rc.tcl`` (see the RC section)

Synthesis uses the slow corner with the same cells barred, and also the LVT and SLVT flops, so that every flop is an
RVT ``DFFHQNx*``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Command
     - Result under ``build/fdeq_subfilter``
   * - ``make synth-fdeq_subfilter``
     - ``synth/fdeq_subfilter.v``, cell count and synthesis reports
   * - ``make floorplan-fdeq_subfilter``
     - ``results/asap7/fdeq_subfilter/base/2_floorplan.odb`` and ``.def``
   * - ``make place-fdeq_subfilter``
     - ``3_place.odb`` and ``.def``
   * - ``make cts-fdeq_subfilter``
     - ``4_cts.odb`` and ``.def``
   * - ``make route-fdeq_subfilter``
     - ``5_1_grt.odb``, ``5_route.odb`` and a DEF of each
   * - ``make final-fdeq_subfilter``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``
   * - ``make views-fdeq_subfilter``
     - ``views/fdeq_subfilter.lef``, and ``views/fdeq_subfilter_CORNER.lib`` and ``.spef`` for the slow,
       typical and fast corners
   * - ``make views-sdc``
     - ``constraints/*.views.sdc``, the constraints for timing views

Each stage target runs its stages of the stock flow anew from the database that the stage before it left, and
writes a timing report for each corner that it repairs, ``reports/asap7/fdeq_subfilter/base/STAGE_CORNER.log``
(the slow corner at placement, the slow and fast corners from the clock tree on). Placement and the tree are timed
with the layer values of the RC section, global routing with its guides and a routed layout by extraction. Every
stage uses 8 threads (``THREADS``). The stock flow is called with ``-o`` on the synthesis netlist, so that it does
not synthesize again.

Constraints in the flow
-----------------------

Each level is laid out once, at the 1.125 GHz grade's period of 888 ps, and the same files are signed off at both
grades. Sign-off of the 1.0625 GHz grade reads ``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``,
and that of the 1.125 GHz grade ``constraints/LEVEL_1125.func.sdc`` and the shift constraints of its grade (the
partition's shift constraints serve both). The two ``func`` files differ only in the period. The mode files hold
``scan_en`` at 0 and at 1 by case analysis. Synthesis and the layout flow read ``build/LEVEL/flow.sdc``, which make
writes from the 1.125 GHz ``func`` file (``FLOW_GRADE``) without its case analysis on ``scan_en``. The flow
therefore times the scan enables and the scan inputs at the functional period, and its hold repair covers the shift
paths, which have no logic between flops.

The timing views take the same constraints without ``set_driving_cell`` and with ``scan_en`` free, so that the
view keeps the arcs of the scan ports for the top. The driving cell would otherwise be counted into every arc of
the view.

Clock tree
----------

The tree is built from the kit's BUFx4, BUFx8, BUFx12f and BUFx16f in RVT, and only the RTL's clock gates (nine for registers and
two for the tap banks) stand between them. Clock wires are estimated on M5.

Each tap bank's clock pin is driven by its own clock gate in the memory wrapper, an SLVT ICGx8DC enabled by the
bank's chip enable. The tree builder skips the one-sink net behind a gate and would clock the gate as one more
sink, so the bank would land a gate's delay behind the registers that feed it. The gates' clock pins are therefore
taken off the clock net before the tree is built (``flow/scripts/cts_gates_off.tcl``). Afterwards each gate's
clock pin goes on the input net of the leaf buffer nearest its bank, and the gate moves beside the bank's clock
pin (``flow/scripts/cts_repair.tcl``), so the bank is clocked a gate's delay after the leaf buffers' inputs, as
the registers are clocked a leaf buffer's delay after them. Release 1.5 hung each bank on a twin of that leaf
buffer in the same way. A first layout of release 1.0 hung the banks straight on the leaf net, and the banks'
pins and wires slowed its edges to 88 ps at the typical corner, against the limit of 60 ps.

The tree step repairs nothing itself (``SKIP_CTS_REPAIR_TIMING``). The same hook then reads the constraints again
with the tree built, so that the port budgets count from the mean clock arrival of the registers, repairs setup
and hold at the slow and fast corners and legalizes. Hold is repaired to a margin of 10 ps
(``HOLD_SLACK_MARGIN``). The banks have a typical view only, so in the flow their clock pins carry a hold
uncertainty of 20 ps in place of the constraints' 8 ps (``BANK_HOLD_UNCERTAINTY``).

At the top the same hook gives the error input registers clock buffers of their own before the repair, since the
error input may take no hold buffers (Plan, Speed grade 1.2 GHz: release 1.7). Each error data pin gets or keeps
one BUFx2 ahead of its register. The registers are taken in groups (``ERROR_CLOCK_GROUPS``, at most ``ERROR_CLOCK_FANOUT`` a group), and for each group the
hook tries the three nets of the tree above the group's leaf buffers, each buffer of ``ERROR_CLOCK_BUFFERS`` and an
optional feed ahead of it from ``ERROR_CLOCK_FEEDS`` (BUFx12f down to BUFx4), beside the group's buffer or beside
the source net's driver, timed with placement parasitics. It keeps the one with the earliest arrival at FF that leaves
no register of the group more than the group's lead ahead of the top's mean at SS. Groups that take the same source
net load it for each other, so the choice is made again for every group with all the others in place, until no
choice changes (at most four rounds, FLW-0947), and each final choice is reported with its lead (FLW-0943). The data
groups' lead is held to 34 ps, 2.65 ps inside the routed stage's limit at 833 ps, since routed leads came out up to
2.5 ps above the placement estimate. Both lists put cells on clock nets, so the hook
and the routed stage below stop on a cell that is not one of the platform's ``CLOCK_BUF_CELLS`` (x4 and up,
FLW-0954 and FLW-0957). The paths from the error pins and
the error clock buffers are then marked do-not-touch, and the constraints are read again so that the port budgets'
reference register is chosen on the changed tree. The error registers' fence stands ``ERROR_REGISTER_OFFSET``
(40 um) below the north edge, and the top's 26th spare group stands between the fence and the pins.

A clock gate that the tree builder leaves on a clock port's own net, ahead of the root buffer, goes on the input
net of the leaf buffer nearest it, as the memory gates do (FLW-0949). Run r24's top had the APB request gate there,
about 50 um of wire from the ``pclk`` pin, and the top's timing model, which prices that wire at the port's slew,
read the APB ports 2.3 to 4.8 ps off the layout.

After its repair the hook moves the first cell on the net of each port that ``PORT_CELL_PORTS`` names (``pclk``,
``presetn`` and the APB inputs) beside its pin, when it lies more than ``PORT_CELL_REACH`` (5 um) away, and the
legalizer then places it (``flow/scripts/port_cells.tcl``, FLW-0959). A timing model gives each port one lumped
capacitance, where the layout's driver sees the port net's wire. With 21 to 48 um of wire from the south edge to
the first cell, an input buffer, a hold buffer ahead of it, or ``pclk``'s root buffer, the driving cell of the
constraints read about 2 ps more delay and 3 to 5 ps more slew into the layout's port net than into the model's
pin of the same capacitance, and the model read the APB ports up to 2.01 ps off the layout. With the cell beside
the pin the wire lies on its output, inside the model's arcs.

Routing and views
-----------------

Global routing repairs once more with its own estimates, and the detailed router then runs on M2 to M6. The
partition's global routing chooses layers by each net's slack (``-critical_nets_percentage 10``), as the detailed
router does, so that the estimate prices a critical net on the layers on which it is routed (see the layer RC
document). The final
stage fills the rows, writes the DEF, netlist and SPEF and merges the GDS. The kit has no GDS for
``fakeram_256x64``, and the platform's ``GDS_ALLOW_EMPTY`` lets the merge leave it as an empty cell.

At the top the error registers' clock buffers are chosen again on the routed layout, because the tree step chose
them on placement estimates, which the routed layout follows only loosely. ``make route-fdeq_slice`` ends with
``make error-clocks-fdeq_slice``, which extracts the router's layout (``5_3_fillcell.odb``) with OpenRCX and times
it flat at the flow's grade. ``flow/scripts/error_clocks.tcl`` then times each group of error registers against
the top's mean register arrival at SS and FF, and the paths into them. For each group in turn it tries every cell of
``ERROR_CLOCK_BUFFERS`` on the group's buffer and of ``ERROR_CLOCK_FEEDS`` on its feed, on the routed wires, and takes the choice with the
most hold at FF among those that meet the limits below. A group that meets them keeps its buffers unless another
choice gains at least ``ERROR_CLOCK_GAIN``, and the stage reports the buffers as confirmed when no group changes.
Changed buffers are legalized with every other cell locked, and only the nets on their pins lose their wires and
are routed again. The result is extracted and timed again in the same way, and only a result that meets the
limits is written as ``5_route.odb``, which the final stage reads. The stage stops, and writes no ``5_route.odb``,
on a missing input, on a layout without error clock buffers, when no choice meets the limits, and when the
change leaves routing violations or moves any other cell. ``make error-clocks-fault-fdeq_slice`` shows the stop on
a layout whose error clock buffers lost their names.

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
     - Timed by
   * - Lead of every error register over the top's mean at SS
     - ``ERROR_CLOCK_PORT_SKEW`` (5%) of the period less ``ERROR_CLOCK_SKEW_MARGIN`` (5 ps)
     - the top alone, as sign-off's port skew
   * - Hold at FF into the error registers
     - at least ``ERROR_CLOCK_HOLD`` (5 ps)
     - flat
   * - Setup at SS into the error registers
     - at least 0
     - flat
   * - Other paths into and out of the error registers
     - setup and hold at least 0
     - the top alone

Flat timing counts the error inputs from a reference register near the mean arrival of both levels' registers,
and the top alone from one near the top's mean. The two differ by an arrival gap that the error clock buffers
barely move, so the stage takes the gap once from flat timing's error line and adds it to the slack of each group
at the top alone. The result is judged with its own gap, since the tree nets that are routed again can move the
reference registers slightly.

The views are written from ``6_final.odb`` in one session a corner, each with its own extraction, because a
session with several corners gives every view the slow clock-to-output. The LEF has every layer that the
partition uses blocked except at its pins.

``make interface-views`` writes the interface view of each level, ``build/interface/LEVEL.lef``, from the abstract
of its final layout, with the router's first line replaced by one of the project's. Sign-off compares it with
release 1.3's view in ``views/`` byte for byte, and the folder's README says how those were made.

ECO of the top
--------------

A change that is asked for as an ECO leaves the frozen design's RTL and scripts as they are, so that make still
rebuilds the frozen layout. The change itself is a patch under ``eco/``, applied to a copy, and the ECO has
sign-off configurations of its own, ``signoff/fdeq_slice_ECO_NAME.toml`` and ``..._1125.toml``, which include that
grade's locked limits and the top's common file, add a ``[frozen]`` table against the start, and name their own
files and goals. Three variables name the change:

.. list-table::
   :header-rows: 1

   * - Variable
     - Release 1.5
     - Use
   * - ``ECO_PATCH``
     - ``eco/polsat.patch``
     - the patch of ``rtl/``, ``tb/``, ``model/`` and ``doc/``
   * - ``ECO_CHANGE``
     - ``eco/polsat.json``
     - the change's description, which the metal-only ECO reads
   * - ``ECO_NAME``
     - ``eco_polsat``
     - the flow variant, the build folder ``build/fdeq_slice_ECO_NAME`` and the suffix of the sign-off names

A change that fits the spare cells is made in metal alone (``make eco-fdeq_slice``), and a larger one as a
placement ECO (``make eco-place-fdeq_slice``), which adds cells. Release 1.5's change is made in metal alone, and
release 1.3's was a placement ECO.

Metal-only ECO
~~~~~~~~~~~~~~

The change's description gives each signal that the new logic reads as an expression over the release's registers,
the new logic as expressions in named modules, the new registers with their clock, the register inputs that move to
new logic, the chain port that the new flops join, the spare kinds, the leg length (30 um) and the order in which
the modules are placed. ``make eco-fdeq_slice`` runs these steps on the routed release top, which ``make
final-fdeq_slice`` or ``make signoff-fdeq_slice`` leaves in ``build/fdeq_slice/results/asap7/fdeq_slice/base``:

#. ``make eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``doc/`` to ``build/fdeq_slice_eco_polsat/source``
   and applies ``ECO_PATCH`` there. The ECO configurations' design files read the copy's RTL, bench, model and
   interface document.
#. ``make eco-synth-fdeq_slice`` synthesizes the patched RTL as the release's top is synthesized. That netlist is
   ``files.synth`` of both ECO configurations, the reference of sign-off's equivalence check.
#. ``make eco-cones-fdeq_slice`` lists the points where the two versions differ, in ``build/fdeq_slice_eco_polsat/points``.
   The equivalence checker compares the release's synthesized top with the patched one, and names only the first
   point that differs (see the tools README). ``flow/eco/eco_cones.py reach`` compares the two RTL versions with
   Yosys and lists every changed and added register, two of each for release 1.5.
#. ``flow/eco/spare_eco.py find`` reads the routed top's netlist and DEF and, for each signal of the description,
   evaluates every net whose cone reads only that signal's registers over all their values, at most 24 bits. It
   takes the AND of existing nets, each true or inverted, that equals the signal, one net at a time, each time the
   one that rules out the most wrong values, and among equal choices the one whose driver lies nearest the place
   that the description names. ``find.log`` gives each signal's nets, their drivers, places and loads.
#. ``flow/eco/spare_eco.py cones`` writes each module of the new logic as Verilog over those nets, and synthesis
   maps each with every cell barred but the seven spare gate kinds (``tools/synth_cones.tcl``).
#. ``flow/eco/spare_eco.py plan`` fails unless the description's new and rewired registers equal the points of
   step 3. It takes the free spares of the netlist (every input on the group's tie net), places each mapped cell and
   each new flop on the nearest free spare of its kind, module by module, flops only on spare flops of their
   clock, and drives every new load beyond 30 um of its net's driver from the free spare BUFx2 nearest that
   driver. It walks the new flops' chain from its port, flop to flop by ``SI`` and never through a spare, and
   stitches the new flops ahead of the chain flop nearest them, with that flop's ``SE`` net. It writes the
   connections as ``patch.tcl`` and the assignment list ``assignment.txt``.
#. ``flow/scripts/eco_metal.tcl`` runs on the routed start as the flow variant ``eco_polsat``, through the flow's
   ``run`` target. It records every cell's master, place and orientation and every net's pins, clears the
   don't-touch mark of the used spares and the tie nets that they leave, connects the pins, and sets the marks
   again. A pin that would leave a don't-touch net stops it. Every net whose pins changed loses its wires, the
   connected database is written for the slack report, and incremental global routing and the detailed router
   route those nets again.
#. The script then compares every cell with its record, writes ``eco_figures.txt`` and stops when a cell was
   added, removed, resized, moved or turned, or a spare lost its mark.
#. ``make eco-timing-fdeq_slice`` times every endpoint fed through a tapped net or a used spare on the release's
   database and on the connected one (step 7), with placement parasitics at 888 ps: setup at SS in ``func``, and
   hold at FF in ``func`` and ``shift``. ``flow/eco/slack_table.py`` writes ``slack_table.txt`` with the 25
   worst endpoints of each check, before and after, and fails when an endpoint's slack after the change is
   negative.
#. The flow's final report writes the DEF, netlist and SPEF, the GDS is merged with the partition's GDS, and the
   routed top is timed at SS and FF as every stage is (``make eco-final-timing-fdeq_slice``).

The patched copy, its netlist and the points stand in ``source``, ``synth`` and ``points`` under
``build/fdeq_slice_eco_polsat``, the files below in its ``spares`` folder, and the layout in
``build/fdeq_slice/results/asap7/fdeq_slice/eco_polsat``. The start's folder is not written.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``find.log``, ``found.json``
     - each signal's nets, with polarity, driver, master, place and load count, and the count of values proved
   * - ``assignment.txt``
     - each new flop and mapped cell on its spare, each leg and its buffer, the taps, the chain neighbour, the
       spares used by kind and the pool left by kind
   * - ``eco_figures.txt``
     - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``, ``nets_rerouted``,
       ``pins_connected``, ``spares_used``, ``spares_without_mark``
   * - ``eco_nets_rerouted.txt``, ``eco_route_drc.rpt``
     - the nets routed again, and the detailed router's violations
   * - ``slack_table.txt``
     - the slack before and after of step 9

Every cell keeps its master and place and the clock tree is not touched, so the base layers, the placement, the
pins and the tree of the release top stay. The partition is not touched, and the ECO'd top takes the release's
partition GDS, LEF and views. The stitch scripts do not change, so a rebuild of the release top still gives its
own DEF. ``make signoff`` runs the ECO after the release's top is signed off, signs the ECO'd top off at both grades
(``signoff-fdeq_slice_eco``), and its own checks then include ``make eco-checks``: the scan check and shift
simulation of the ECO'd top, the spare check of the ECO'd top, the mask check, the reset and latency checks on the
patched RTL and the floorplan check of the ECO'd layout. Power at every corner, flat timing and the summed IR drop
include the ECO'd top. ``make check-spares-mark-fault`` and ``make check-masks-fault`` show those checks failing and
are run by hand. CI applies the patch and runs lock, design and bench at both ECO levels.

Placement ECO
~~~~~~~~~~~~~

A change too large for the spares within reach is patched in as new cells, in metal and base layers. The steps are
these, with release 1.3's names (``ECO_NAME = eco_sat``, ``eco/out_sat.patch``, since merged into ``rtl/``):

#. ``make signoff-fdeq_slice`` builds the frozen top from its RTL and signs it off. Its final layout in
   ``build/fdeq_slice/results/asap7/fdeq_slice/base`` is the ECO's start and stays in place.
#. ``make eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``doc/`` to ``build/fdeq_slice_ECO_NAME/source``
   and applies the patch there with ``patch -p1``. The ECO configurations' design files read that copy.
#. ``flow/eco/eco_cones.py reach`` elaborates the release's RTL and the copy flat with Yosys, the partition and the
   macros as black boxes, and turns every register into an input (its output) and an output (its input). Yosys's
   equivalence passes then compare every output of the two, each over its whole cone, with no internal signal
   matched. The outputs that differ are the changed endpoints, and outputs that only the copy has are added
   registers. For release 1.3 these were ``hub_response_rdata_q[11]`` and the new ``hub_out_sat_q``, of 3,806
   output bits. The script then keeps only those endpoints' cones and writes them as one module whose inputs are
   the layout's registers read from their QN pins, since every register of the top is an SDFH flop.
#. Synthesis maps that module alone at the layout's period (``tools/synth_cones.tcl``). The rest of the top is
   not synthesized again.
#. ``flow/eco/eco_cones.py patch`` writes the Tcl patch: the mapped cells and nets, the changed register inputs
   moved onto them, each added register as a DFFHQN on the clock leaf net of a register of the same clock in the
   same block, and a sweep of the gates that then drive nothing.
#. The same patch goes into the release's synthesized netlist (``flow/scripts/eco_netlist.tcl``), which the ECO
   configurations name as ``files.synth``, so that ``equiv`` proves the layout against the netlist that the ECO
   intended and ``rtl`` proves it against the patched RTL.
#. ``flow/scripts/eco.tcl`` runs on the routed start as the flow variant ``eco_sat``. It applies the patch, swaps
   each added register to the SDFH flop of its drive and Vt, and places each new cell at the mean position of the
   cells that it reads or drives (clock and scan pins aside). The fill goes, the new cells are legalized with
   every other cell locked, and each added flop is stitched into chain 8 ahead of the nearest clk flop, whose
   scan input and scan enable nets it takes. Repair then sizes and buffers only the new cells and the nets that
   reach them, since every other cell and net is marked don't-touch. Only the nets whose pins changed lose
   their wires, and incremental global routing and the detailed router route them again. The rows are filled
   anew.
#. The flow's final report writes the DEF, netlist and SPEF, the GDS is merged with release 1.2's partition GDS,
   the stage timing runs at SS and FF, and ``flow/scripts/eco_paths.tcl`` lists the worst setup and hold paths
   through the new cells.

``make eco-place-fdeq_slice`` runs steps 2 to 8 in about a minute, and ``make eco-place-layout-fdeq_slice`` steps 7
and 8 alone. Both share the variables above, so a placement ECO names its own ``ECO_PATCH`` and ``ECO_NAME``.

Release 1.1 was made differently. Its change went into the RTL in place, and the start was release 1.0's netlist,
committed for that purpose, with ``[frozen]`` in the top's own configuration. Release 1.2 laid the top out anew
from its RTL, so that netlist and its start stage are gone.

Partition floorplan
-------------------

The die is 100.44 x 51.30 um with the core 1.08 um inside it. The first synthesis gave 1,023 um2 of cells, the scan
swap adds 92 um2 and the two tap banks take 1,404 um2, so a core of 98.28 x 49.14 um started at 52.1% (52.5% with
the current RTL, 1,041 um2). The plan's outline of 132 x 66 um assumed 22,000 cells, and the first synthesis has
7,379.

.. list-table::
   :header-rows: 1

   * - Item
     - Placement
   * - Pin edge
     - bottom (the spine-facing edge of the R0 master), right half (toward the hub), M3 and M5 pins, each at its
       layer, position and size in release 1.3's interface view (``views/fdeq_subfilter.lef``)
   * - ``clk``
     - bottom-right corner
   * - Tap banks
     - flush with the top of the core, 28 um apart either side of the middle, the left one MY and the right one R0,
       so that their pins face each other; rows stop 2 um from them
   * - Boundary registers
     - fenced in a strip of 16 rows (4.32 um) along the pin edge, under the right half
   * - Datapath
     - between and below the banks, by the placer
   * - Power
     - M1 rails (doubled on M2, as the kit's cells expect), M5 and M6 straps at 5.4 um, supply pins on M6, each cut into one piece for each M5 strap of its net; the
       banks' M4 rails join the M5 straps
   * - Scan
     - after the floorplan every ``DFFHQNx*`` becomes the ``SDFHx*`` of the same drive and Vt, with ``SE`` on
       ``scan_en``; after global placement two chains of equal length are stitched nearest first from
       ``scan_in[i]`` to ``scan_out[i]``, each ending on a port buffer of its own, since the RTL ties
       ``scan_out`` low and placement buffers no constant port. The spare flops are on no chain
   * - Spare cells
     - after the tap cells, 12 groups of 13 RVT cells (``flow/scripts/spares.tcl``) in three columns and four
       rows: the middle column on the core's centre line, the outer ones against the banks' halos, the first row
       in the strip below the banks and the others at an even pitch up the core. Each group's ``TIELOx1`` ties
       every input but the flops' ``CLK``, which is on ``clk``, and every other output is open. The cells are
       placed ``FIXED`` and marked dont_touch with their tie nets, so that repair, the tree, detailed placement
       and fill leave them as they are, and the tree still takes the flops' clock pins as sinks
   * - Clock gates
     - after the floorplan the nine RVT ``ICGx1`` gates of the RTL become the SLVT ``ICGx1``, whose setup at ``SE``
       is about 20 ps shorter at SS. A gate is clocked about 145 ps ahead of the registers from whose mean
       arrival the port budgets count, so ``rst_n`` into the gates' ``SE`` pins was the worst path class at 888 ps
       (run r16)

The hook scripts (``flow/scripts``) find the banks, flops, boundary registers and pins by query, and read the
geometry from ``flow/fdeq_subfilter/config.mk``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Command
     - Check
   * - ``make check-setup-fdeq_subfilter``
     - the placed layout against the flow, ``func`` and ``shift`` constraints, each read in a session of its own:
       a message while reading (a name that matches nothing), and every finding of ``check_setup``
       (unconstrained endpoints, unclocked registers, missing port delays, loops); the macros inside the core, on
       the manufacturing grid and apart; legal placement; every supply pin on a supply net of its kind
   * - ``make check-floorplan-fdeq_subfilter``
     - the floorplan and scan targets
   * - ``make check-spares-fdeq_subfilter``, ``make check-spares-fdeq_slice``
     - the spare groups of a level's final layout (``SPARE_STAGE=3_place`` for the placed one): 12 groups placed in
       the partition and 25 at the top, each of exactly the 13 RVT cells of the set; no spare used; every logic
       cell within 25 um, Manhattan, of all 13 cells of one group; the pool of free cells by kind, and the free
       cells and whole groups within 25 um of the hub (``u_ctrl`` and the combiner's hub registers) and of the
       east end (the combiner's east registers), or of any logic cell in the partition; each spare flop's clock
       net and the clock port that it traces to, ``pclk`` for the group nearest the ``pclk`` registers and
       ``clk`` for every other; every free spare's output open, and the ``dont_touch`` mark on every free spare
       and on the tie nets of groups with a free cell
   * - ``make check-spares-fdeq_slice-eco``
     - the same on the top after a metal-only ECO (``ECO_VARIANT``, ``eco_polsat`` unless set), where spares may be
       used, each with its inputs on nets and its output loaded
   * - ``make check-scan-fdeq_slice-eco``
     - the scan shift through every chain of the ECO'd top's netlist, with chain 8 longer than the released top's
       by ``SCAN_ECO_FLOPS`` (2) and every other chain as long
   * - ``make check-masks``
     - the released top's GDS against the ECO'd top's, flattened and compared layer by layer: every layer that
       changed, with its polygon count, and a miss when one is neither metal nor via by the kit's layer names
   * - ``make check-clock-cells-fdeq_subfilter``
     - every cell on a clock net, from the clock port to the register and macro clock pins, is an ICG or a BUF,
       INV or CKINVDC cell of x4 and up
   * - ``make check-clock-cells-cts-fdeq_subfilter``, ``-fdeq_slice``
     - the same on the database that the clock-tree step left, where a clock cell is first placed
       (``CLOCK_CELLS_CTS_ODB`` names another database)
   * - ``make check-slvt-fdeq_subfilter``
     - at most 35% of the placed cells are SLVT, without macros, taps and fill

The last two read the latest database of the partition. Each check prints a line for each item and ends with a
nonzero status on a miss, or when a file that it needs is missing.

A logic cell, for the spare check, is any standard cell but a spare, tap, filler, decap or tie cell, so buffers,
hold buffers and clock cells count. Tie cells are left out because they sit beside the inputs that they hold, which
are counted themselves. Distances run from cell centre to cell centre. ``make check-spares-fault`` removes one
group (``SPARE_FAULT_GROUP``, 01 unless set) from a copy of the top's database, and passes only when the check fails
on that copy with the group count or the distance item. Sign-off plants the same fault in its copy of the build as
the ``[[fault]]`` ``spare_group_removed`` of ``fdeq_slice``, so every sign-off run of the top shows the check failing.

A spare is free while every input but the clock is on its group's tie net, and its group's TIELO while that net
reaches free cells of the group alone. Every other spare is used, and a group is whole only while all its cells
are free. ``checks/spare_use.tcl`` holds this rule once for the spare check, which reads the database, and for the
scan check's count, which reads the netlist, so that both serve the released top and the ECO'd top. The count is
every flop of the netlist but the free spares. The distance item judges placement against every group that holds
its set, because a metal-only ECO cannot move a cell, and the pool item gives the logic cells beyond 25 um of a
whole group beside it. ``make check-spares-mark-fault`` clears the mark of one free spare (``SPARE_MARK_CELL``,
``spare_g01_nand2_1`` unless set) in a copy of the top's database and passes only when the ``dont_touch`` item
passes on the top and fails on the copy. ``make check-masks-fault`` moves one standard cell of a copy of the
released top's GDS by one site and passes only when the mask check passes on the GDS against itself and fails on
the copy.

Timing by class and across the boundary
---------------------------------------

Three scopes are timed in ``func``, setup at SS and hold at FF: each level alone and the slice flat. Every scope
reads the parasitics that OpenRCX in OpenROAD extracts from the level's final DEF with the kit's rules and the via
resistances of ``flow/asap7_rc.tcl`` (``6_final_openrcx.spef`` beside the DEF), which are the ones sign-off
extracts. The router's own extraction gives more wire capacitance, 9.6% more on run r22's partition.

.. list-table::
   :header-rows: 1

   * - Command
     - Reports
   * - ``make timing-classes-NAME``
     - one level alone under the ``func`` constraints of the sign-off name ``NAME`` (any grade of either level),
       in OpenROAD from the DEF as sign-off times it, the top with the partition's timing views:
       ``build/checks/timing_classes/NAME/setup_slow.txt`` and ``hold_fast.txt``
   * - ``make flat-timing-NAME``
     - the summary with the error input registers' line, and in ``build/flat/NAME/``
       ``classes_func_slow.txt``, ``classes_func_fast.txt`` and ``boundary_func_slow.txt``

A path belongs to the first class that takes it. Classes of startpoints come first and take their startpoints
away from every later class, then classes of endpoints, so each class is a set of startpoints against a set of
endpoints and its worst path is exact. The rest runs from register to register and is sorted by the endpoint's
register group within its own level, or in flat timing into ``partition_in`` (a top register into a partition)
and ``partition_out`` (a partition register out of it).

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - ``rst_n``
     - from the ``rst_n`` port, and at the top from the core reset synchronizer's registers
   * - ``scan_en``, ``err_in``, ``spectrum_in``, ``apb``, ``scan_chain``
     - from those ports (``apb`` includes ``presetn``, ``scan_chain`` is ``scan_in``)
   * - ``memory_read``
     - from a memory's clock pin through its read data
   * - ``partition_out``
     - in a partition alone into an output port; at the top alone from a partition's clock pin (its timing view)
   * - ``gate_enable``, ``memory_write``
     - into a clock gate's enable or test enable, into a memory's input pins
   * - ``spectrum_out``, ``apb``, ``scan_chain``
     - into those output ports
   * - ``partition_in``
     - in a partition alone from its other input ports; at the top alone into a partition's input pins
   * - ``filter``, ``update``, ``head_buffer``, ``tap_access``, ``word_tags``
     - partition registers into ``u_filter``, ``u_update``, ``u_banks``, ``u_tap_access``, and the input and
       tap-read tag registers
   * - ``west``, ``north``, ``hub``, ``east``, ``south``
     - top registers into the spectrum input registers, the error input registers, the hub (every ``hub_``
       register, ``u_ctrl`` and the core reset synchronizer), the spectrum output registers and the APB side
   * - ``other``
     - any register endpoint that no group names

A report is written only when every class was computed, and the target fails on a rule or group that matches
no pin, a startpoint or endpoint that no class takes, a missing file, or a worst slack of the scope that no class
reaches. A class reads ``none`` only where the timer finds no path between its pins, as for ``scan_en``, which
``func`` holds at 0. Each class gives its number of paths (one for each endpoint, at most 1,000 a query, marked
``+`` where a query reached that) and the start and end of its worst.

The boundary report gives, for the 20 worst partition pins or buses each way, the worst path through them split
at the pin. The pin's arrival (``pin_at``) counts from the launching clock edge, and ``from_mean`` counts from
the mean clock arrival of the partition's registers, from which the partition's constraints count its 65%
outside share. The net that crosses the pin counts to the top's side. For an input the top's side is
``from_mean`` and the partition's side runs from the pin to the endpoint. For an output the partition's side is
``from_mean`` and the top's side runs from the pin to the endpoint. The capture part (setup, uncertainty and the
capture clock's offset from that mean) goes with the endpoint, so the two sides, the capture part and the slack
add up to the period, and ``top%`` and ``part%`` include it. ``margin`` is the pin's arrival inside the
partition's budget: before the mean plus 65% of the period for an input, and before the mean plus 35% less the
setup uncertainty for an output.

The error input registers are those that the ``err_in`` ports feed. Their line in the flat summary gives the worst
hold and setup of every path into them and their clock arrival, midway between early and late, against the mean
of the top's registers. It is ``VIOLATED`` when setup is negative or hold is below ``FLAT_ERROR_HOLD`` (5 ps) at
FF or below 0 at SS, because no hold padding is allowed on that path. Every other line holds setup at 0 or more and
hold, in both modes and at both corners, at ``FLAT_HOLD`` (5 ps) or more. ``make flat-timing-fault`` times func at
FF with every clock's hold uncertainty raised so that the worst hold of ``fdeq_slice``'s flat timing lands at
2.5 ps, and fails unless the check marks that line ``VIOLATED``.

Flat timing runs in the router's timer, because OpenROAD read the hierarchy of run r22's layouts with 553 drivers
partly unannotated and took two minutes a session. That timer takes the early clock arrival of the register that
an output delay refers to, where sign-off's takes the late one. On run r22's layouts at 833 ps the top's
``spectrum_out`` class read +172.0 ps alone in OpenROAD, +148.2 ps alone in the router's timer and +132.0 ps flat,
where the reference register is chosen among the partitions' registers too. The partition's worst output path
read 21 ps lower in the router's timer. Flat figures at the top's output ports therefore read low.

Continuous integration
----------------------

``make ci-flow`` runs the partition from RTL through placement in ``build/ci``, then the setup, floorplan, clock-cell
and SLVT checks. It took
35 s. ``make ci-equiv`` then proves the placed netlist, with the scan flops swapped in and stitched, equal to the
RTL, with ``scan_en`` held at 0 and the scan outputs taken off both designs. It took 4 s, and only a status of 0
passes. ``make early-fdeq_subfilter`` and ``make early-fdeq_slice`` run the early sign-off on each level's placed DEF
(``BUILD=build/ci`` for the CI copy), with ``-D build`` set to that build, so that the top's run reads the
partition's LEF and Liberty of the same build and judges the paths into and out of the partitions. ``make
early-fault-fdeq_slice`` then runs the top's early sign-off on a copy of its func constraints without the output
delays of the scan outputs that the partitions drive, and fails unless that run fails on them. Once the top is
placed, the test command runs the spare check of both levels on their placed layouts.

Results by stage
----------------

Flow constraints at 888 ps, 5% OCV, 28 ps setup and 8 ps hold uncertainty. Slack in ps, at SS for setup and at FF
for hold from the clock tree on (SS at placement, with ideal clocks). Tree ``255a0cf``, the layouts of release 1.2,
built with ``make THREADS=8``.

.. list-table:: ``fdeq_subfilter``
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - SLVT
   * - placement
     - 8,018
     - 29.9
     - 0
     - -9.3
     - 21.7%
   * - clock tree
     - 8,887
     - 32.6
     - 0
     - 9.9
     - 21.7%
   * - global route
     - 9,205
     - 34.4
     - 0
     - 10.2
     - 22.3%
   * - detailed route
     - 9,205
     - 36.7
     - 0
     - 9.5
     - 22.3%

Repair aims for 25 ps of setup at every stage. The routed partition's worst setup path in the flow is ``scan_en``
into a scan enable, which sign-off holds constant; its worst register path has +38.2 ps (run r16). Global routing
ended with 3 tracks of overflow on 3 gcell edges (489 at the first pass), and the detailed router ended with no
violation. From the RTL to the GDS and the views took about 70 s.

.. list-table:: ``fdeq_slice``
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - SLVT
   * - placement
     - 5,491
     - -6.1
     - -9.6
     - 14.8
     - 6.0%
   * - clock tree
     - 6,107
     - 31.0
     - 0
     - 10.4
     - 3.9%
   * - global route
     - 6,837
     - 16.8
     - 0
     - 11.9
     - 7.1%
   * - detailed route
     - 6,837
     - 18.7
     - 0
     - 8.6
     - 7.1%

The top's cells are its own, without the partitions, the history banks, taps and fill. Global routing ended with
2 tracks of overflow on 2 gcell edges (13,114 at the first pass), and the detailed router ended with no violation.
From synthesis to the merged GDS took about 70 s.

Top
---

The top ``fdeq_slice`` is built by the same stock flow from its own synthesis, with the partition as a hardened
macro. ``flow/fdeq_slice.mk`` holds its targets, ``make synth-fdeq_slice`` to ``make final-fdeq_slice``, which
leave their results under ``build/fdeq_slice``.

* The partition enters by its views (``make views-fdeq_subfilter``): the LEF for placement and routing, the Liberty
  view of each corner for synthesis and timing, and its GDS for the merge of the final stage.
* The top reads its own flow constraints, written by make from ``constraints/fdeq_slice_1125.func.sdc`` without the
  case analysis on ``scan_en``, as the partition does.
* The die holds the four partitions in a 2x2 array around the spine, which holds the four history banks
  (``flow/scripts/top_floorplan.tcl``). The outline follows from the partition's LEF, the channel width of at most
  12 um and the spine height (``flow/scripts/top_outline.tcl``).
* Every signal pin is placed at its layer, position and size in release 1.3's interface view
  (``views/fdeq_slice.lef``), ``clk`` with the floorplan and the others after the grid and a first placement,
  where release 1.3's pin placer put them, so that the grid stays as it was. The pin placer then has nothing to
  place. The same script runs after it and stops the flow if a pin has moved (``flow/scripts/interface_pins.tcl``).
* ``make views-fdeq_slice`` writes the top's abstract from its final layout, for its interface view.
* The mirrored partitions (``u_sf_xy`` MY and ``u_sf_yy`` R180) keep their M3 pins half a pitch off the top's M3
  tracks, since no die width keeps both M3 and M5 on the grid. Before global routing,
  ``flow/scripts/top_route_tracks.tcl`` adds a second set of M3 tracks through those pins at the same pitch.
* After the floorplan the top's flops become scan flops, and after a first placement they are stitched by location
  into two chains (``clk`` and ``pclk``). ``scan_en`` then gets a buffer tree of its own
  (``flow/scripts/top_scan_enable.tcl``). Its 903 loads over the whole die are grouped under 49 leaf buffers, and
  these under 10 branch buffers, which later repairs keep.
* After the tap cells, 25 spare groups are placed in the same way as the partition's
  (``flow/scripts/top_spares.tcl``): two at each end of the spine and two in each bank gap, four on the hub's
  centre line and three along each edge of the spine, three on the control side around the south channel's
  mouth, and two in each channel. The group by the APB registers, two thirds of the way up the south channel,
  has its flops on ``pclk``, the others on ``clk``.
* The history banks' clock gates leave the clock net before the tree is built (``flow/scripts/cts_gates_off.tcl``)
  and are hung on the register tree after it, ahead of the leaf buffers, as in the partition. The tree builder
  balances the four partition clock pins against the latest register of each partition's timing model
  (``max_clock_tree_path``), which leaves the partitions' registers earlier than the top's, while every port budget
  and flat timing's reference register count from the mean arrival. ``flow/scripts/cts_repair.tcl`` therefore puts
  clock buffers ahead of each partition clock pin until the mean arrival of the partition's registers at SS comes
  nearest that of the top's registers. It takes the partition's mean from a table that ``make views-fdeq_subfilter``
  writes beside the Liberty views (``fdeq_subfilter_CORNER_arrival.txt``, the mean by the slew at the clock pin), and
  reports the difference that remains at SS and FF for each pin (FLW-0938).
* The top routes M2 to M7. M7 is its only signal layer over the partitions, and M8 and M9 carry power only.
  Global routing chooses layers and detours without timing, unlike the partition's, and the top's repairs aim for
  20 ps of setup. Chosen by timing at the top, M7's global routes lost half their length against the routed wire
  (layer RC document). With the slack of each net in view it had packed the error bus to both south partitions and
  ``u_sf_yx``'s outputs into the spine's lowest rows at the corners of the south channel's mouth, three gcell edges
  past the adjusted capacity. The nets to the partitions' clock pins lose the tree's double spacing before global
  routing (``flow/scripts/top_route_tracks.tcl``): a clock pin's gcell lies inside its partition, where only M7
  reaches it between the straps, with four tracks, and a double-spaced leaf took more than its track there. Run
  r20 ends global routing with one gcell edge one track over its adjusted capacity, at the west corner of the south
  channel's mouth, where the raw tracks are still free, and the detailed router ends with no violation.

Sign-off needs no entry for the spares. ``structure`` finds nothing to list, since every spare input is driven by
its tie cell and an open output has no net, and ``equiv`` and ``rtl`` compare the registers of synthesis and the
RTL, which the spare flops, driving nothing, do not touch. An ``[[allow]]`` entry for them fails, because it would
match no finding.

Hand-off
--------

``make handoff`` writes every signed-off level to ``build/handoff`` as chip integration takes them, from the final
layouts, and ``make check-handoff`` reads them back and times each level at both grades against that grade's
sign-off run. The folder is never committed. One set of physical views serves both grades, and only the
constraints differ. Its ``MANIFEST.txt`` lists every file with its SHA-256, level, corner, mode and grade. The
project's constraint files are listed under every level that reads them. The manifest cannot hold its own
SHA-256, which stands in ``MANIFEST.sha256`` beside it, in the format that ``sha256sum -c`` reads. ``make handoff``
removes the folder of any level that it does not write, such as a retired ECO level, so that no stale view is
handed off.

When ``ECO_PATCH`` names a change, as it does by default, the ECO'd top is a level of its own,
``fdeq_slice_ECO_NAME``, written in the same way as the top from the final files of its flow variant
(``results/asap7/fdeq_slice/ECO_NAME``). Its
constraints are made from the top's constraint files, which its sign-off configurations read, and are named after
its own sign-off names. ``make handoff`` stops when its layout is older than the top's layout, from which it was
made. Release 1.3 handed off ``fdeq_slice_eco_sat`` in this way, and release 1.5 hands off
``fdeq_slice_eco_polsat`` beside the partition and release 1.4's top. Release 1.4 had the two levels alone.

.. list-table::
   :header-rows: 1

   * - Files under ``build/handoff``
     - Content
     - Target
   * - ``LEVEL/LEVEL.gds``
     - the final GDS; the top's is already merged with the partition's
     - ``handoff-LEVEL``
   * - ``LEVEL/LEVEL.lef``
     - abstract with the pins on their layers, the supply pins and every used layer blocked elsewhere
     - ``handoff-LEVEL``
   * - ``LEVEL/LEVEL_CORNER.lib``
     - timing model of the slow, typical and fast corners
     - ``handoff-LEVEL``
   * - ``LEVEL/LEVEL.v``
     - netlist without fill, decap and tap cells, which have no signal pins (the GDS holds them); the top's
       holds ``fdeq_subfilter`` as a cell
     - ``handoff-LEVEL``
   * - ``LEVEL/LEVEL_CORNER.spef``
     - parasitics of the level's own nets, the top's with the partitions as cells
     - ``handoff-LEVEL``
   * - ``LEVEL/NAME.MODE.CORNER.sdc``
     - constraints of ``func`` and ``shift`` at each corner, with every value literal, for each grade: ``NAME`` is
       the level's sign-off name, ``LEVEL`` at 1.0625 GHz and ``LEVEL_1125`` at 1.125 GHz
     - ``handoff-LEVEL``
   * - ``scripts/clock_gate_libs.py``
     - the script that takes one condition of the clock gates off the kit's sequential libraries (below)
     - ``handoff``
   * - ``constraints/``, ``setup_platform.sh``, ``asap7_rc.tcl``
     - the constraints by mode as written, the platform set-up script and the layer RC values
     - ``handoff``
   * - ``MANIFEST.txt``, ``MANIFEST.sha256``
     - the manifest, and the manifest's own SHA-256
     - ``handoff``

The partition's abstract and models are copies of its views (``make views-fdeq_subfilter``), with which the top
was built and signed off. The top's models are written in the same way, one corner a session, from the top's
final layout with the partitions timed by their own models. The parasitics are extracted by OpenRCX from the
final DEF with the platform's rules and the via resistances of ``flow/asap7_rc.tcl``, one corner a session, as
sign-off extracts them. The kit has one set of rules, so the three files of a level hold the same values.

The committed constraints source sign-off's procedure file for the port budgets, which integration does not have.
``make handoff`` therefore reads each mode's constraints on the final layout with the tree built, with one
corner loaded, and writes what the timer holds. The budgets count from the register nearest the mean clock
arrival, and that register differs by corner (at the top in ``func``, ``u_ingress.hub_data_q[42]`` at SS,
``u_history.hub_read_select_q[0]`` at TT and ``u_ctrl.hub_word_addr_q[3]`` at FF for ``clk``). Each mode
therefore has a file for each corner, and each file matches the constraints that sign-off timed at that corner.

The kit's clock gates pass no rising edge in the timer while ``SE`` or ``ENA`` is held at 1, so in ``shift`` the
gated registers lose their clock, and the budgets would count from other registers. Sign-off times them. The
models and the constraints are therefore made with the kit's sequential libraries with the condition ``(ENA) +
(!ENA * SE)`` taken off the gates' falling arc, which ``flow/scripts/clock_gate_libs.py`` writes to
``build/handoff_kit/lib`` (``make handoff-libs``). The hand-off carries that script and no file of the kit, and its
manifest names each kit library by file and corner, with the nine that the script edits marked.

``make check-handoff`` first runs the hand-off's own copy of the script on the kit as installed, and fails when it
fails or makes other files than the manifest marks. It then reads only ``build/handoff``, the kit's cells in
``build/platform`` and those libraries, in a fresh session
of the router's timer for each level, mode and corner, and prints one line for each item:

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``link``
     - every cell of the netlist has a Liberty and a LEF view, and linking reports no unknown module
   * - ``parasitics``
     - every net with a load is annotated, and the SPEF reads without a warning
   * - ``constraints``
     - each constraints file reads without a warning
   * - ``timing``
     - the worst setup and hold slack are within 1 ps of sign-off's figures of the same mode and corner
   * - ``model``
     - each top's own model in a wrapper and its layout give the same worst setup and hold slack, within
       2 ps, at each interface (spectrum in and out, error in, APB in and out)
   * - ``abstract``
     - the ECO'd top's LEF equals the top's byte for byte, because the ECO changes no pin, outline or obstruction
   * - ``manifest``
     - the manifest has the SHA-256 that ``MANIFEST.sha256`` gives, every file that it lists is present with its
       SHA-256, and the folder holds no file that it does not list
   * - ``views``
     - each level has its GDS, LEF and netlist, its Liberty and SPEF at each corner, its SDC for each grade, mode
       and corner, and the constraints by mode that its sign-off names read, none of them empty. The set has its
       set-up script, layer RC values and clock gate script, and the folder holds no other file

A model has no clock pin inside, so for the last item each reference register of the constraints is replaced
by its clock arrival in the layout, and both the model and the layout are timed with that file. The layout under
the hand-off constraints reads more slack at the outputs (23.5 ps on the spectrum outputs and 9.1 ps on the APB
outputs at SS), because the launching register and the reference register share part of the tree, and
reconvergence pessimism is removed for that part. The model cannot carry that credit, so a chip that times the
slice by its model sees the outputs that much later than the slice's own sign-off does.

The check ends with ``HANDOFF CHECK PASS`` or ``HANDOFF CHECK FAIL`` and a nonzero status on any failure or on
a file that it cannot read. ``CHECK_HANDOFF_DIR`` points it at another hand-off folder, such as a damaged copy.
The ``views`` item fails once for each kind of file that a level lacks, and names the kind and the files.

The manifest's own checksum and the ``views`` item were seen to fail on copies of release 1.3's hand-off without
its ECO level, with the manifest written again by the rule above. The whole check passed the copy (110 items).
With one bit of the manifest changed, so that ``fdeq_slice.func.slow.sdc`` was listed at 1.0624 GHz, and in a copy
whose manifest was written without the slice's GDS, it failed one item each:

.. code-block:: text

   FAIL manifest list: MANIFEST.txt has sha256 c33a3256..., MANIFEST.sha256 gives 4de13ce8...
   FAIL views fdeq_slice: GDS missing or empty, 1 of 1 (fdeq_slice.gds)

No other item reads the grade column or the GDS, and release 1.3's manifest items passed the copy without it.

.. list-table:: ``make check-handoff`` in run r11 (release 1.0), slack in ps against sign-off's
   :header-rows: 1

   * - Level and corner (``func``)
     - Setup
     - Hold
   * - ``fdeq_subfilter`` SS
     - 15.459 (15.403)
     - 36.841 (36.881)
   * - ``fdeq_subfilter`` FF
     - 155.040 (155.059)
     - 10.721 (10.692)
   * - ``fdeq_slice`` SS
     - 59.560 (59.893)
     - 30.763 (30.697)
   * - ``fdeq_slice`` FF
     - 186.957 (187.009)
     - 9.162 (9.124)

Sign-off times in OpenROAD and the check in the router's timer, which accounts for the differences of up to
0.33 ps. On the same layouts in run r10, ``make handoff`` took 130 s and ``make check-handoff`` 12 s. With the
ECO'd top as a third level, on release 1.2's layouts, they took 710 s and 64 s, and the check passed 172 items.
