export DESIGN_NAME = fdeq_slice
export DESIGN_NICKNAME = fdeq_slice
export PLATFORM = asap7

# netlist and constraints
# The flow's constraints are the func ones with scan_en free, written by make beside the netlist.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/fdeq_slice.v
export SDC_FILE = $(WORK_HOME)/flow.sdc
export FLOW_SDC_FILE = $(WORK_HOME)/flow.sdc

# partition
# The hardened partition's LEF, Liberty of each corner and GDS, from its own build folder.
PARTITION_VIEWS = $(dir $(WORK_HOME))fdeq_subfilter/views
export PARTITION_LEF = $(PARTITION_VIEWS)/fdeq_subfilter.lef
export ADDITIONAL_GDS = $(dir $(WORK_HOME))fdeq_subfilter/results/asap7/fdeq_subfilter/$(FLOW_VARIANT)/6_final.gds

# libraries and macros
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PARTITION_VIEWS)/fdeq_subfilter_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PARTITION_VIEWS)/fdeq_subfilter_fast.lib
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/asap7_rc.tcl

# floorplan
# The die holds the 2x2 array of partitions, the channel between their columns and the spine
# between their rows. The plan derives the spine height.
export TOP_CHANNEL_LIMIT = 12.0
export TOP_SPINE_HEIGHT = 50.22

# The outline is computed here, not by a macro: the flow expands every variable of this file to log it, and a
# macro expanded without its argument ran the script on the wrong words.
export DIE_AREA := $(shell tclsh $(PROJECT_ROOT)/flow/scripts/top_outline.tcl die \
  $(PARTITION_LEF) $(TOP_CHANNEL_LIMIT) $(TOP_SPINE_HEIGHT))
export CORE_AREA := $(shell tclsh $(PROJECT_ROOT)/flow/scripts/top_outline.tcl core \
  $(PARTITION_LEF) $(TOP_CHANNEL_LIMIT) $(TOP_SPINE_HEIGHT))
ifneq ($(words $(DIE_AREA) $(CORE_AREA)),8)
  $(error no outline from $(PARTITION_LEF))
endif
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/top_scan_swap.tcl
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/top_spares.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/scripts/top_pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_feed_points.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export BANK_GAP = 6.0
export EDGE_REGISTER_DEPTH = 6.0
export ERROR_REGISTER_OFFSET = 40.0
export FEED_PITCH = 40.0

# placement
# Every signal pin keeps its place in release 1.3's interface view. clk goes in with the floorplan and
# the others after the grid and the first placement, where the pin placer put them in that release,
# because the grid cuts back the ends of straps beside pins that are placed before it. The pin placer
# then finds nothing to place, and the same script after it shows that it moved none of them. The
# south channel's pins take two layers in each direction.
export INTERFACE_VIEW = $(PROJECT_ROOT)/views/fdeq_slice.lef
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/interface_pins.tcl
export POST_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/interface_pins.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/top_scan_stitch.tcl

# clock tree
# The tree balances the partitions' clock pins against their insertion delay, which their views
# carry, and POST_CTS_TCL then sets each pin so that the mean arrival of the partition's registers at SS
# meets that of the top's, from the table that the views carry for each corner. The history banks' clock
# gates leave the clock net before the tree is built and are hung on the register tree after it, as in the
# partition. The tree step repairs nothing itself: POST_CTS_TCL reads the
# constraints again for the port budgets, repairs and legalizes.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_gates_off.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_repair.tcl
# The first cell on each APB port's net, pclk's root buffer included, is moved beside its pin after the
# repair, so that the timing model's lumped pin capacitance stands for the port net (flow/scripts/port_cells.tcl).
export PORT_CELL_PORTS = pclk presetn apb_*
export PORT_CELL_REACH = 5
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_ARRIVAL = slow $(PARTITION_VIEWS)/fdeq_subfilter_slow_arrival.txt \
                           fast $(PARTITION_VIEWS)/fdeq_subfilter_fast_arrival.txt

# hold uncertainty at the history banks' clock pins, in place of the constraints' 8 ps
export BANK_HOLD_UNCERTAINTY = 20

# the error registers' own clock buffers: register pattern and the most in ps that a register may lead the
# top's mean register arrival at SS, within sign-off's port skew of 5% of the period (41.6 ps at 833 ps) less the
# routed stage's 5 ps and about 2.5 ps by which routed leads came out above the placement estimate, the buffers
# to choose from, and at most ERROR_CLOCK_FANOUT registers a buffer
export ERROR_CLOCK_GROUPS = *north_data_q* 34 *north_* 12
export ERROR_CLOCK_BUFFERS = BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R
# the feed ahead of a group's buffer, down to the smallest clock buffer, since the next source up the tree can lead
# by twice the bound. Every cell of both lists must be one of the platform's CLOCK_BUF_CELLS (x4 and up), which
# the tree step and the routed stage check before they place one.
export ERROR_CLOCK_FEEDS = BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R
export ERROR_CLOCK_FANOUT = 14

# the same buffers confirmed or changed on the routed top (make error-clocks-fdeq_slice)
# sign-off's port skew on ASAP7, in percent of the period
export ERROR_CLOCK_PORT_SKEW = 5
# ps that every error register's lead at SS stays inside that skew, for the routed layout's spread
export ERROR_CLOCK_SKEW_MARGIN = 5
# least flat hold at FF into the error registers, in ps, since that path may take no hold buffer
export ERROR_CLOCK_HOLD = 5.0
# least hold gain in ps for which a group that meets its limits is changed, since its timing on the old wires is
# only that close to the rerouted layout
export ERROR_CLOCK_GAIN = 1.0

# routing
# M7 is the only signal layer over the partitions. M8 and M9 carry power only. PRE_GLOBAL_ROUTE_TCL
# adds tracks through the mirrored partitions' M3 pins and takes the double spacing off the nets to
# the partitions' clock pins. Global routing chooses layers and detours without timing, as in the
# partition: with the slack of each net in view it packed the error bus and the partitions' outputs
# into the spine's lowest rows at the south channel's corners, past the adjusted capacity.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_route_tracks.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 0

# timing repair
# Repairs aim 20 ps above zero for what routing without timing then takes from the worst paths.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# ECO
# The patched cones are repaired to this setup margin at placement, for the routing that follows.
export ECO_SETUP_MARGIN = 20
