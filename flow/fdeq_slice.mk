# Include after Makefile.flow.mk, whose platform, library, stage-folder and flow macros this uses.
BUILD ?= build

fdeq_subfilter_ONLY = rtl/fdeq_subfilter.sv $(wildcard rtl/fdeq_sf_*.sv)
fdeq_slice_SOURCES = $(sort $(wildcard rtl/fdeq_*_pkg.sv) rtl/fdeq_pkg.sv) \
                     $(filter-out %_pkg.sv $(fdeq_subfilter_ONLY),$(sort $(wildcard rtl/fdeq_*.sv)))

# partition views
# The top takes the hardened partition by the LEF and the Liberty views of each corner that
# make views-fdeq_subfilter writes from its final layout.
partition_views = $(BUILD)/fdeq_subfilter/views
partition_lib = $(partition_views)/fdeq_subfilter_$(1).lib
# The partition has one flow variant, which every variant of the top takes.
partition_results = $(CURDIR)/$(BUILD)/fdeq_subfilter/results/asap7/fdeq_subfilter/base

$(partition_views)/fdeq_subfilter.lef $(foreach corner,slow typical fast,$(call partition_lib,$(corner))):
	@echo "$@ is missing: run make views-fdeq_subfilter first" >&2; exit 1

top_views = $(partition_views)/fdeq_subfilter.lef $(foreach corner,slow typical fast,$(call partition_lib,$(corner)))

top_results = $(call results_dir,fdeq_slice)
top_reports = $(call reports_dir,fdeq_slice)
top_sdc = $(call flow_sdc,fdeq_slice)
top_corner_libs = $(call corner_libs,$(1)) $(CURDIR)/$(call partition_lib,$(1))
ORFS_TOP = $(call ORFS,fdeq_slice)

# synthesis
.PHONY: synth-fdeq_slice
synth-fdeq_slice: SYNTH_LIB_FILES += $(call partition_lib,slow)
synth-fdeq_slice: $(PLATFORM_STAMP) $(top_views) $(top_sdc)
	$(call run_synthesis,fdeq_slice,$(fdeq_slice_SOURCES),$(top_sdc),$(call synth_dir,fdeq_slice)/fdeq_slice.v,$(call synth_dir,fdeq_slice))

# stage outputs
# Each stage leaves its database, a DEF of it, the top's own figures and a timing report for each
# corner that it repairs, with the partition timed by its view of that corner.
define top_stage_def
	STAGE_ODB=$(top_results)/$(1).odb STAGE_DEF=$(top_results)/$(1).def \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/write_def.tcl
endef

define top_stage_report
	$(ORFS_TOP) STAGE=$(1) TOP_REPORT=$(top_reports)/$(1)_top.rpt run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl
endef

define top_stage_timing
	STAGE=$(1) CORNER_NAME=$(2) CORNER_LIBS="$(call top_corner_libs,$(2))" RESULTS_DIR=$(top_results) \
	FLOW_SDC_FILE=$(top_sdc) LAYER_PARASITICS_FILE=flow/asap7_rc.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/report_stage.tcl \
	    2>&1 | tee $(top_reports)/$(1)_$(2).log
endef

# floorplan and placement
# Each stage runs anew from the database that the stage before it left.
.PHONY: floorplan-fdeq_slice place-fdeq_slice cts-fdeq_slice route-fdeq_slice final-fdeq_slice
floorplan-fdeq_slice: $(PLATFORM_STAMP) $(top_views) $(top_sdc)
	mkdir -p $(top_results)
	test -f $(call synth_dir,fdeq_slice)/fdeq_slice.v || { echo "run make synth-fdeq_slice first" >&2; exit 1; }
	cp $(call synth_dir,fdeq_slice)/fdeq_slice.v $(top_results)/1_2_yosys.v
	cp $(top_sdc) $(top_results)/1_2_yosys.sdc
	$(ORFS_TOP) do-1_synth do-floorplan
	$(call top_stage_def,2_floorplan)
	$(call top_stage_report,2_floorplan)

place-fdeq_slice: floorplan-fdeq_slice
	$(ORFS_TOP) do-place
	$(call top_stage_def,3_place)
	$(call top_stage_report,3_place)
	$(call top_stage_timing,3_place,slow)

# clock tree, routing and the final layout
cts-fdeq_slice: $(PLATFORM_STAMP) $(top_views)
	test -f $(top_results)/3_place.odb || { echo "run make place-fdeq_slice first" >&2; exit 1; }
	$(ORFS_TOP) do-cts
	$(call top_stage_def,4_cts)
	$(call top_stage_report,4_cts)
	$(call top_stage_timing,4_cts,slow)
	$(call top_stage_timing,4_cts,fast)

route-fdeq_slice: $(PLATFORM_STAMP) $(top_views)
	test -f $(top_results)/4_cts.odb || { echo "run make cts-fdeq_slice first" >&2; exit 1; }
	$(ORFS_TOP) do-route
	$(call top_stage_def,5_1_grt)
	$(call top_stage_timing,5_1_grt,slow)
	$(call top_stage_timing,5_1_grt,fast)
	$(call top_stage_def,5_route)
	$(call top_stage_report,5_route)
	$(call top_stage_timing,5_route,slow)
	$(call top_stage_timing,5_route,fast)

final-fdeq_slice: $(PLATFORM_STAMP) $(top_views) $(partition_results)/6_final.gds
	test -f $(top_results)/5_route.odb || { echo "run make route-fdeq_slice first" >&2; exit 1; }
	$(ORFS_TOP) do-finish do-gds
	klayout -zz -r flow/scripts/gds_unique_shapes.py -rd gds=$(top_results)/6_final.gds
	$(call top_stage_timing,6_final,slow)
	$(call top_stage_timing,6_final,fast)

$(partition_results)/6_final.gds:
	@echo "$@ is missing: run make final-fdeq_subfilter first" >&2; exit 1

# abstract
# The partition's comes with its timing views. The top's is written alone, since its timing models are
# made only for the hand-off.
.PHONY: views-fdeq_slice
views-fdeq_slice:
	test -f $(top_results)/6_final.odb || { echo "run make final-fdeq_slice first" >&2; exit 1; }
	ABSTRACT_ODB=$(top_results)/6_final.odb ABSTRACT_LEF=$(call views_dir,fdeq_slice)/fdeq_slice.lef \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/write_abstract.tcl

# functional ECO
# The release's RTL and scripts rebuild the start, and the change is a patch under eco/ that make applies to a
# copy of rtl/, tb/ and model/. The ECO compares the copy's RTL with the release's, point by point, maps only
# the cones of the changed registers and outputs, and patches them into the routed top as a flow variant of its
# own. The release's synthesized netlist gets the same patch, as the reference of the layout's proof.
ECO_PATCH ?=
eco_root = $(BUILD)/fdeq_slice_$(ECO_NAME)
eco_source = $(eco_root)/source
eco_cones = $(eco_root)/cones
base_results = $(CURDIR)/$(BUILD)/fdeq_slice/results/asap7/fdeq_slice/base
eco_results = $(CURDIR)/$(BUILD)/fdeq_slice/results/asap7/fdeq_slice/$(ECO_NAME)
eco_libs = $(call top_corner_libs,typical)
eco_lefs = $(flat_lefs) $(partition_views)/fdeq_subfilter.lef
fdeq_slice_own_SOURCES = $(filter-out rtl/fdeq_subfilter.sv,$(fdeq_slice_SOURCES))

.PHONY: eco-source eco-fdeq_slice eco-layout-fdeq_slice
eco-source:
	test -n "$(ECO_PATCH)" || { echo "name the change's patch under eco/ in ECO_PATCH" >&2; exit 1; }
	rm -rf $(eco_source)
	mkdir -p $(eco_source)
	cp -r rtl tb model $(eco_source)/
	patch -d $(eco_source) -p1 --batch --quiet < $(ECO_PATCH)

eco-fdeq_slice: eco-source $(PLATFORM_STAMP) $(top_views)
	test -f $(base_results)/6_final.odb || { echo "run make final-fdeq_slice first" >&2; exit 1; }
	rm -rf $(eco_cones) $(eco_root)/synth
	mkdir -p $(eco_cones) $(eco_root)/synth
	flow/eco/eco_cones.py reach --old . --new $(eco_source) --sources $(fdeq_slice_own_SOURCES) \
	    --stub rtl/fdeq_subfilter.sv:fdeq_subfilter --blackbox fakeram_256x64 ICGx1_ASAP7_75t_R \
	    --models model/asap7_icg.v model/fakeram_256x64.v --top fdeq_slice \
	    --registers $(call synth_dir,fdeq_slice)/fdeq_slice.v --work $(eco_cones) | tee $(eco_cones)/reach.log
	$(call run_cone_mapping,$(eco_cones)/cones.v,$(eco_cones)/cones_mapped.v,$(eco_cones))
	flow/eco/eco_cones.py patch --work $(eco_cones) --mapped $(eco_cones)/cones_mapped.v \
	    --registers $(call synth_dir,fdeq_slice)/fdeq_slice.v --libs "$(eco_libs)" --tcl $(eco_cones)/patch.tcl \
	    --prefix $(ECO_NAME) | tee $(eco_cones)/patch.log
	ECO_LEFS="$(eco_lefs)" ECO_LIBS="$(eco_libs)" ECO_NETLIST=$(call synth_dir,fdeq_slice)/fdeq_slice.v \
	ECO_TOP=fdeq_slice ECO_PATCH=$(eco_cones)/patch.tcl ECO_RESULT=$(eco_root)/synth/fdeq_slice.v \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/eco_netlist.tcl 2>&1 | tee $(eco_root)/synth/patch.log
	$(MAKE) --no-print-directory eco-layout-fdeq_slice FLOW_VARIANT=$(ECO_NAME)

# the routed release's database, patched, placed, repaired and routed again in its own results folder
# The partition stays as released, so its GDS comes from its own flow variant.
partition_gds = $(partition_results)/6_final.gds
eco-layout-fdeq_slice: $(PLATFORM_STAMP) $(top_views) $(partition_gds)
	rm -rf $(eco_results) $(call reports_dir,fdeq_slice)
	mkdir -p $(eco_results) $(call reports_dir,fdeq_slice)
	$(ORFS_TOP) ECO_START_ODB=$(base_results)/6_final.odb ECO_PATCH=$(CURDIR)/$(eco_cones)/patch.tcl \
	    ECO_REPORTS=$(CURDIR)/$(eco_root) ECO_RESULT_ODB=$(eco_results)/6_1_fill.odb RUN_LOG_NAME_STEM=eco \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl
	test -f $(eco_results)/6_1_fill.odb || { echo "the ECO stage wrote no layout" >&2; exit 1; }
	cp $(base_results)/6_final.sdc $(eco_results)/6_1_fill.sdc
	cp $(base_results)/6_final.sdc $(eco_results)/6_final.sdc
	$(ORFS_TOP) ADDITIONAL_GDS=$(partition_gds) do-6_report do-gds
	klayout -zz -r flow/scripts/gds_unique_shapes.py -rd gds=$(top_results)/6_final.gds
	$(call top_stage_timing,6_final,slow)
	$(call top_stage_timing,6_final,fast)
	$(foreach corner,slow fast,\
	CORNER_NAME=$(corner) CORNER_LIBS="$(call top_corner_libs,$(corner))" RESULTS_DIR=$(top_results) \
	FLOW_SDC_FILE=$(top_sdc) ECO_CELLS=$(eco_root)/eco_cells_added.txt \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/eco_paths.tcl > $(eco_root)/eco_paths_$(corner).rpt;)
	grep -m1 'slack (' $(eco_root)/eco_paths_slow.rpt $(eco_root)/eco_paths_fast.rpt
	cat $(eco_root)/eco_figures.txt

# floorplan check
# The placed top and its settings against the floorplan targets of the plan.
.PHONY: check-floorplan-fdeq_slice
check-floorplan-fdeq_slice:
	CHECK_ODB=$(top_results)/3_place.odb CONFIG=$(CURDIR)/flow/fdeq_slice/config.mk \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/top_floorplan_check.tcl

# flat timing
# Both levels' final netlists and parasitics, one session for each mode and corner, under the constraints of
# each grade, with a summary for each grade.
flat_dir = $(BUILD)/flat
flat_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FLAT_NAMES = $(call grade_names,fdeq_slice)
flat_top_results = $(if $(findstring _$(ECO_NAME),$(1)),$(eco_results),$(top_results))

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_NAMES))
flat-timing: $(addprefix flat-timing-,$(FLAT_NAMES))

$(addprefix flat-timing-,$(FLAT_NAMES)): flat-timing-%: $(PLATFORM_STAMP)
	test -f $(call flat_top_results,$*)/6_final.v || { echo "run make final-fdeq_slice first" >&2; exit 1; }
	test -f $(partition_results)/6_final.v || { echo "run make final-fdeq_subfilter first" >&2; exit 1; }
	rm -rf $(flat_dir)/$*
	mkdir -p $(flat_dir)/$*
	for mode in func shift; do for corner in slow fast; do \
	    FLAT_NAME=$* FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/$(call constraints_of,$*).$$mode.sdc FLAT_LEFS="$(flat_lefs)" \
	    FLAT_LIBS="$$(case $$corner in slow) echo '$(call corner_libs,slow)';; fast) echo '$(call corner_libs,fast)';; esac)" \
	    FLAT_NETLISTS="$(partition_results)/6_final.v $(call flat_top_results,$*)/6_final.v" \
	    FLAT_TOP_SPEF=$(call flat_top_results,$*)/6_final_$$corner.spef FLAT_PARTITION_SPEF=$(partition_results)/6_final_$$corner.spef \
	    FLAT_DIR=$(flat_dir)/$* $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/flat_timing.tcl \
	        2>&1 | tee $(flat_dir)/$*/$${mode}_$$corner.log; \
	done; done
	cat $(flat_dir)/$*/summary_*.txt > $(flat_dir)/$*/summary.txt
	cat $(flat_dir)/$*/summary.txt
	! grep -q VIOLATED $(flat_dir)/$*/summary.txt
