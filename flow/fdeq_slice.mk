# Include after Makefile.flow.mk, whose platform, library, stage-folder and flow macros this uses.
BUILD ?= build

fdeq_subfilter_ONLY = rtl/fdeq_subfilter.sv $(wildcard rtl/fdeq_sf_*.sv)
fdeq_slice_SOURCES = $(sort $(wildcard rtl/fdeq_*_pkg.sv) rtl/fdeq_pkg.sv) \
                     $(filter-out %_pkg.sv $(fdeq_subfilter_ONLY),$(sort $(wildcard rtl/fdeq_*.sv)))

# partition view
# The partition's own views once its flow has written them, else an abstract of its latest stage
# from make abstract-fdeq_subfilter, else a stand-in of its planned outline with its RTL's ports.
VIEWS_DIR = $(BUILD)/fdeq_subfilter/views
ABSTRACT_DIR = $(BUILD)/abstract
STANDIN_DIR = $(BUILD)/abstract/standin
PARTITION_VIEW ?= $(CURDIR)/$(firstword $(patsubst %/fdeq_subfilter.lef,%,$(wildcard \
                  $(VIEWS_DIR)/fdeq_subfilter.lef $(ABSTRACT_DIR)/fdeq_subfilter.lef)) $(STANDIN_DIR))
STANDIN_SIZE = $(or $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' flow/fdeq_subfilter/config.mk)),132 66)

$(STANDIN_DIR)/fdeq_subfilter.lef $(STANDIN_DIR)/slow/fdeq_subfilter.lib $(STANDIN_DIR)/fast/fdeq_subfilter.lib &: \
    flow/scripts/top_partition_standin.tcl rtl/fdeq_subfilter.sv flow/fdeq_subfilter/config.mk
	tclsh flow/scripts/top_partition_standin.tcl rtl/fdeq_subfilter.sv $(STANDIN_SIZE) $(STANDIN_DIR)

.PHONY: standin-fdeq_subfilter
standin-fdeq_subfilter: $(STANDIN_DIR)/fdeq_subfilter.lef

# partition abstract
# From the partition's latest stage, one corner a session.
partition_results = $(call results_dir,fdeq_subfilter)
abstract_odb = $(lastword $(wildcard $(addprefix $(partition_results)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
abstract_libs_slow = $(SYNTH_LIB_FILES)
abstract_libs_fast = $(filter-out %_250407.lib.gz,$(subst _SS_,_FF_,$(SYNTH_LIB_FILES)))

define abstract_corner
	ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(abstract_libs_$(1))" ABSTRACT_ODB=$(abstract_odb) \
	ABSTRACT_SDC=constraints/fdeq_subfilter.func.views.sdc ABSTRACT_DIR=$(ABSTRACT_DIR) \
	LAYER_PARASITICS_FILE=flow/asap7_rc.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/partition_abstract.tcl
endef

.PHONY: abstract-fdeq_subfilter
abstract-fdeq_subfilter: $(PLATFORM_STAMP) constraints/fdeq_subfilter.func.views.sdc
	test -n "$(abstract_odb)" || { echo "the partition has no placed database yet" >&2; exit 1; }
	$(call abstract_corner,slow)
	$(call abstract_corner,fast)

# flow constraints
# Where the func constraints hold scan_en by case analysis, the flow reads the copy without it, so
# that shift paths are timed and get hold repair.
top_sdc = $(if $(and $(SCAN_EN_CASE),$(shell grep -sxF '$(SCAN_EN_CASE)' constraints/fdeq_slice.func.sdc)),$\
            $(call flow_sdc,fdeq_slice),constraints/fdeq_slice.func.sdc)

top_results = $(call results_dir,fdeq_slice)
top_reports = $(call reports_dir,fdeq_slice)
ORFS_TOP = $(call ORFS,fdeq_slice) PARTITION_VIEW=$(PARTITION_VIEW)

# synthesis
.PHONY: synth-fdeq_slice
synth-fdeq_slice: SYNTH_LIB_FILES += $(PARTITION_VIEW)/slow/fdeq_subfilter.lib
synth-fdeq_slice: $(PLATFORM_STAMP) $(PARTITION_VIEW)/slow/fdeq_subfilter.lib $(top_sdc)
	$(call run_synthesis,fdeq_slice,$(fdeq_slice_SOURCES),$(top_sdc),$(call synth_dir,fdeq_slice)/fdeq_slice.v,$(call synth_dir,fdeq_slice))
	mkdir -p $(top_results)
	cp $(call synth_dir,fdeq_slice)/fdeq_slice.v $(top_results)/1_2_yosys.v
	cp $(top_sdc) $(top_results)/1_2_yosys.sdc

# floorplan and placement
# Each stage runs anew, from the netlist that synthesis left, and leaves its database, a DEF of it
# and the top's own figures in the reports.
.PHONY: floorplan-fdeq_slice place-fdeq_slice
floorplan-fdeq_slice: $(PLATFORM_STAMP) $(PARTITION_VIEW)/fdeq_subfilter.lef
	test -f $(top_results)/1_2_yosys.v || { echo "run make synth-fdeq_slice first" >&2; exit 1; }
	$(ORFS_TOP) do-1_synth do-floorplan
	STAGE_ODB=$(top_results)/2_floorplan.odb STAGE_DEF=$(top_results)/2_floorplan.def \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/write_def.tcl
	$(ORFS_TOP) STAGE=2_floorplan TOP_REPORT=$(top_reports)/2_floorplan_top.rpt \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl

place-fdeq_slice: floorplan-fdeq_slice
	$(ORFS_TOP) do-place
	STAGE_ODB=$(top_results)/3_place.odb STAGE_DEF=$(top_results)/3_place.def \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/write_def.tcl
	$(ORFS_TOP) STAGE=3_place TOP_REPORT=$(top_reports)/3_place_top.rpt \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl
	STAGE=3_place CORNER_NAME=slow RESULTS_DIR=$(top_results) FLOW_SDC_FILE=$(top_sdc) \
	CORNER_LIBS="$(abstract_libs_slow) $(PARTITION_VIEW)/slow/fdeq_subfilter.lib" \
	LAYER_PARASITICS_FILE=flow/asap7_rc.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/report_stage.tcl \
	    2>&1 | tee $(top_reports)/3_place_slow.log
