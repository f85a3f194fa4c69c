export DESIGN_NAME = fdeq_slice
export DESIGN_NICKNAME = fdeq_slice
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/fdeq_slice/synth/fdeq_slice.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/fdeq_slice.func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# partition view
# The partition's own abstract once it exists, else the stand-in that flow/fdeq_slice.mk makes.
PARTITION_VIEW ?= $(PROJECT_ROOT)/build/abstract/standin
export PARTITION_LEF = $(PARTITION_VIEW)/fdeq_subfilter.lef

# libraries and macros
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PARTITION_VIEW)/slow/fdeq_subfilter.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PARTITION_VIEW)/fast/fdeq_subfilter.lib
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/asap7_rc.tcl

# floorplan
# The die holds the 2x2 array of partitions, the channel between their columns and the spine
# between their rows. The plan derives the spine height.
export TOP_CHANNEL_LIMIT = 12.0
export TOP_SPINE_HEIGHT = 50.22
outline = $(shell tclsh $(PROJECT_ROOT)/flow/scripts/top_outline.tcl $(1) \
  $(PARTITION_LEF) $(TOP_CHANNEL_LIMIT) $(TOP_SPINE_HEIGHT))
export DIE_AREA := $(call outline,die)
export CORE_AREA := $(call outline,core)
ifneq ($(words $(DIE_AREA) $(CORE_AREA)),8)
  $(error no outline from $(PARTITION_LEF))
endif
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/top_scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/scripts/top_pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_feed_points.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export BANK_GAP = 6.0
export EDGE_REGISTER_DEPTH = 6.0
export FEED_PITCH = 40.0

# placement
# The floorplan constrains the pins to their edges and spans, and they are placed after a first
# placement of the cells. The south channel's pins need two layers in each direction.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/top_scan_stitch.tcl

# routing
# M7 is the only signal layer over the partitions. M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# timing repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
