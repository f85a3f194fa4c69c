export DESIGN_NAME = fdeq_subfilter
export DESIGN_NICKNAME = fdeq_subfilter
export PLATFORM = asap7

# netlist and constraints
# The flow's constraints are the func ones with scan_en free, written by make beside the netlist.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/fdeq_subfilter.v
export SDC_FILE = $(WORK_HOME)/flow.sdc
export FLOW_SDC_FILE = $(WORK_HOME)/flow.sdc

# libraries and macros
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/asap7_rc.tcl

# floorplan
# 1114 um2 of cells after the scan swap and 1404 um2 of tap banks start at 52% of the core
export DIE_AREA = 0 0 100.44 51.30
export CORE_AREA = 1.08 1.08 99.36 50.22
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/spares.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pin_pieces.tcl
export BANK_GAP = 28.0
export EDGE_REGISTER_ROWS = 16
export PIN_EDGE = bottom
export PIN_SPAN = right

# placement
# Every signal pin keeps its place in release 1.3's interface view. The pins go in after the grid and
# the first placement, where the pin placer put them in that release, and the pin placer then finds
# nothing to place. The same script after it shows that it moved none of them.
export PLACE_DENSITY = 0.60
export INTERFACE_VIEW = $(PROJECT_ROOT)/views/fdeq_subfilter.lef
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/interface_pins.tcl
export POST_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/interface_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M3
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 2

# clock tree
# The tree step repairs nothing itself. POST_CTS_TCL joins the tap banks to the register tree, reads the
# constraints again for the port budgets, repairs and legalizes.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_gates_off.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# hold uncertainty at the tap banks' clock pins, in place of the constraints' 8 ps
export BANK_HOLD_UNCERTAINTY = 20

# routing
# Global routing chooses layers by each net's slack, as the detailed router does. Without timing it left
# the long net from rst_n to the clock gates' SE pins on M3 and M4, which the detailed router lifted onto M5
# and M6, so the estimate of those paths read 5.2% long (RC correlation, release 1.8).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 10

# timing repair
# Each repair aims for 25 ps of setup, about what the worst endpoints lose from the clock tree to routing
# (Stage margins), so that the routed partition keeps its margin at 888 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 25
