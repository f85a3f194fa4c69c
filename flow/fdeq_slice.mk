# top level: synthesis with the partitions as macros, floorplan and placement
# Included after Makefile.flow.mk, whose platform, library, stage-folder and flow macros it uses.

fdeq_subfilter_ONLY = rtl/fdeq_subfilter.sv $(wildcard rtl/fdeq_sf_*.sv)
fdeq_slice_SOURCES = $(sort $(wildcard rtl/fdeq_*_pkg.sv) rtl/fdeq_pkg.sv) \
                     $(filter-out %_pkg.sv $(fdeq_subfilter_ONLY),$(sort $(wildcard rtl/fdeq_*.sv)))

# partition view
# The partition's own slow-corner abstract once it exists, else a stand-in of the partition's
# planned outline with its RTL's ports.
STANDIN_DIR = build/abstract/standin
PARTITION_VIEW ?= $(firstword $(wildcard $(CURDIR)/build/abstract/slow) $(CURDIR)/$(STANDIN_DIR))
STANDIN_SIZE = $(or $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' flow/fdeq_subfilter/config.mk)),132 66)

$(STANDIN_DIR)/fdeq_subfilter.lef $(STANDIN_DIR)/fdeq_subfilter.lib &: \
    flow/scripts/top_partition_standin.tcl rtl/fdeq_subfilter.sv flow/fdeq_subfilter/config.mk
	tclsh flow/scripts/top_partition_standin.tcl rtl/fdeq_subfilter.sv $(STANDIN_SIZE) $(STANDIN_DIR)

.PHONY: standin-fdeq_subfilter
standin-fdeq_subfilter: $(STANDIN_DIR)/fdeq_subfilter.lef

top_results = $(call results_dir,fdeq_slice)
top_reports = $(call reports_dir,fdeq_slice)
ORFS_TOP = $(call ORFS,fdeq_slice) PARTITION_VIEW=$(PARTITION_VIEW)

# synthesis
.PHONY: synth-fdeq_slice
synth-fdeq_slice: SYNTH_LIB_FILES += $(PARTITION_VIEW)/fdeq_subfilter.lib
synth-fdeq_slice: $(PLATFORM_STAMP) $(PARTITION_VIEW)/fdeq_subfilter.lib
	$(call run_synthesis,fdeq_slice,$(fdeq_slice_SOURCES),constraints/fdeq_slice.func.sdc,$(call synth_dir,fdeq_slice)/fdeq_slice.v,$(call synth_dir,fdeq_slice))
	mkdir -p $(top_results)
	cp $(call synth_dir,fdeq_slice)/fdeq_slice.v $(top_results)/1_2_yosys.v
	cp constraints/fdeq_slice.func.sdc $(top_results)/1_2_yosys.sdc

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
