# Include after Makefile.flow.mk, whose platform, library, stage-folder and flow macros this uses.
BUILD ?= build

fdeq_subfilter_ONLY = rtl/fdeq_subfilter.sv $(wildcard rtl/fdeq_sf_*.sv)
fdeq_slice_SOURCES = $(sort $(wildcard rtl/fdeq_*_pkg.sv) rtl/fdeq_pkg.sv) \
                     $(filter-out %_pkg.sv $(fdeq_subfilter_ONLY),$(sort $(wildcard rtl/fdeq_*.sv)))

# partition views
# The top takes the hardened partition by the LEF, the Liberty views of each corner and the table of its
# registers' mean clock arrival that make views-fdeq_subfilter writes from its final layout.
partition_views = $(BUILD)/fdeq_subfilter/views
partition_lib = $(partition_views)/fdeq_subfilter_$(1).lib
partition_arrival = $(foreach corner,slow fast,$(partition_views)/fdeq_subfilter_$(corner)_arrival.txt)
# The partition has one flow variant, which every variant of the top takes.
partition_results = $(CURDIR)/$(BUILD)/fdeq_subfilter/results/asap7/fdeq_subfilter/base

$(partition_views)/fdeq_subfilter.lef $(foreach corner,slow typical fast,$(call partition_lib,$(corner))) $(partition_arrival):
	@echo "$@ is missing: run make views-fdeq_subfilter first" >&2; exit 1

top_views = $(partition_views)/fdeq_subfilter.lef $(foreach corner,slow typical fast,$(call partition_lib,$(corner))) $(partition_arrival)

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
	$(MAKE) --no-print-directory error-clocks-fdeq_slice
	$(call top_stage_def,5_route)
	$(call top_stage_report,5_route)
	$(call top_stage_timing,5_route,slow)
	$(call top_stage_timing,5_route,fast)

# error registers' clock buffers
# The tree step chose the error registers' own clock buffers on placement estimates. The router's layout
# (5_3_fillcell.odb) is extracted as sign-off extracts it and timed flat at the flow's grade, and
# flow/scripts/error_clocks.tcl confirms those buffers on it or resizes them and routes their nets again. The
# result is extracted and timed again in the same way, and only a result that meets the limits becomes
# 5_route.odb, which the final stage reads. The partition's final layout must exist for the flat timing.
error_clock_dir = $(top_results)/error_clocks
error_clock_name = fdeq_slice$(FLOW_GRADE)
error_clock_flat = $(foreach corner,slow fast,$(error_clock_dir)/flat_$(1)/summary_func_$(corner).txt)

# $(1) database, $(2) name of its DEF, netlist, parasitics and flat timing in error_clock_dir
define error_clock_views
	STAGE_ODB=$(1) STAGE_DEF=$(error_clock_dir)/$(2).def $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/write_def.tcl
	NETLIST_ODB=$(1) NETLIST_DROP_PORTS= NETLIST_FILE=$(error_clock_dir)/$(2).v \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/write_netlist.tcl
	HANDOFF_LEFS="$(flat_lefs) $(partition_views)/fdeq_subfilter.lef" HANDOFF_DEF=$(error_clock_dir)/$(2).def \
	LAYER_PARASITICS_FILE=flow/asap7_rc.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_SPEF=$(error_clock_dir)/$(2).spef \
	openroad -exit -no_init -threads $(THREADS) flow/scripts/handoff_extract.tcl > $(error_clock_dir)/$(2)_openrcx.log 2>&1 \
	    || { tail -5 $(error_clock_dir)/$(2)_openrcx.log; exit 1; }
	mkdir -p $(error_clock_dir)/flat_$(2)
	for corner in slow fast; do \
	    FLAT_NAME=$(error_clock_name) FLAT_MODE=func FLAT_CORNER=$$corner FLAT_SDC=constraints/$(error_clock_name).func.sdc \
	    FLAT_LEFS="$(flat_lefs)" FLAT_LIBS="$$(case $$corner in slow) echo '$(call corner_libs,slow)';; fast) echo '$(call corner_libs,fast)';; esac)" \
	    FLAT_NETLISTS="$(partition_results)/6_final.v $(error_clock_dir)/$(2).v" FLAT_TOP_SPEF=$(error_clock_dir)/$(2).spef \
	    FLAT_PARTITION_SPEF=$(call openrcx_spef,$(partition_results)) FLAT_PARTITION_SDC=constraints/$(call partition_of,$(error_clock_name)).func.sdc \
	    FLAT_ERROR_HOLD=$(FLAT_ERROR_HOLD) FLAT_HOLD=$(FLAT_HOLD) FLAT_DIR=$(error_clock_dir)/flat_$(2) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/flat_timing.tcl > $(error_clock_dir)/flat_$(2)/func_$$corner.log 2>&1 \
	        || { tail -5 $(error_clock_dir)/flat_$(2)/func_$$corner.log; exit 1; }; \
	done
endef

# $(1) database, $(2) views' name, $(3) 1 to choose and change, 0 to judge, $(4) output database, $(5) report
define error_clock_step
	$(ORFS_TOP) ERROR_CLOCK_ODB=$(1) ERROR_CLOCK_SPEF=$(error_clock_dir)/$(2).spef ERROR_CLOCK_FLAT="$(call error_clock_flat,$(2))" \
	    ERROR_CLOCK_SEARCH=$(3) ERROR_CLOCK_OUTPUT=$(4) ERROR_CLOCK_REPORT=$(5) \
	    RUN_LOG_NAME_STEM=5_4_error_clocks_$(basename $(notdir $(5))) run RUN_SCRIPT=$(CURDIR)/flow/scripts/error_clocks.tcl
endef

.PHONY: error-clocks-fdeq_slice
error-clocks-fdeq_slice: $(PLATFORM_STAMP) $(top_views) $(top_sdc)
	test -f $(top_results)/5_3_fillcell.odb || { echo "run make route-fdeq_slice first" >&2; exit 1; }
	test -f $(partition_results)/6_final.v || { echo "run make final-fdeq_subfilter first" >&2; exit 1; }
	$(MAKE) --no-print-directory $(call openrcx_spef,$(partition_results))
	rm -rf $(error_clock_dir) $(top_results)/5_route.odb
	mkdir -p $(error_clock_dir)
	$(call error_clock_views,$(top_results)/5_3_fillcell.odb,routed)
	$(call error_clock_step,$(top_results)/5_3_fillcell.odb,routed,1,$(error_clock_dir)/5_4_error_clocks.odb,$(error_clock_dir)/choice.txt)
	$(call error_clock_views,$(error_clock_dir)/5_4_error_clocks.odb,result)
	$(call error_clock_step,$(error_clock_dir)/5_4_error_clocks.odb,result,0,$(top_results)/5_route.odb,$(error_clock_dir)/result.txt)
	cat $(error_clock_dir)/choice.txt $(error_clock_dir)/result.txt

# The stage on a copy of the router's layout whose error clock buffers lost their names must stop with FLW-0992
# and write no layout.
error_clock_fault_dir = $(top_results)/error_clocks_fault

.PHONY: error-clocks-fault-fdeq_slice
error-clocks-fault-fdeq_slice: $(PLATFORM_STAMP) $(top_views) $(top_sdc)
	test -f $(error_clock_dir)/routed.spef || { echo "run make error-clocks-fdeq_slice first" >&2; exit 1; }
	rm -rf $(error_clock_fault_dir)
	mkdir -p $(error_clock_fault_dir)
	CHECK_ODB=$(top_results)/5_3_fillcell.odb FAULT_ODB=$(error_clock_fault_dir)/5_3_fillcell.odb \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/error_clock_rename.tcl
	$(call error_clock_step,$(error_clock_fault_dir)/5_3_fillcell.odb,routed,1,$(error_clock_fault_dir)/5_4_error_clocks.odb,$(error_clock_fault_dir)/fault.txt) \
	    > $(error_clock_fault_dir)/fault.log 2>&1 && status=0 || status=$$?; \
	grep 'FLW-0992' $(error_clock_fault_dir)/fault.log; \
	test $$status -ne 0 && grep -q 'FLW-0992' $(error_clock_fault_dir)/fault.log \
	    && test ! -f $(error_clock_fault_dir)/5_4_error_clocks.odb \
	    || { echo "the stage did not stop on a layout without error clock buffers" >&2; exit 1; }

final-fdeq_slice: $(PLATFORM_STAMP) $(top_views) $(partition_results)/6_final.gds
	test -f $(top_results)/5_route.odb || { echo "run make route-fdeq_slice first" >&2; exit 1; }
	$(ORFS_TOP) do-finish do-gds
	klayout -zz -r flow/scripts/gds_unique_shapes.py -rd gds=$(top_results)/6_final.gds
	$(call top_stage_timing,6_final,slow)
	$(call top_stage_timing,6_final,fast)

$(partition_results)/6_final.gds:
	@echo "$@ is missing: run make final-fdeq_subfilter first" >&2; exit 1

# memory clocks, with the partition timed by its view of each corner
.PHONY: memory-clock-report-fdeq_slice
memory-clock-report-fdeq_slice: $(PLATFORM_STAMP) $(top_views) $(top_sdc)
	test -f $(top_results)/$(MEMORY_CLOCK_STAGE).odb || { echo "no $(MEMORY_CLOCK_STAGE).odb for fdeq_slice" >&2; exit 1; }
	mkdir -p $(top_reports)
	$(call memory_clock_report,fdeq_slice,slow,$(call top_corner_libs,slow),$(top_results),$(top_reports),$(top_sdc))
	$(call memory_clock_report,fdeq_slice,fast,$(call top_corner_libs,fast),$(top_results),$(top_reports),$(top_sdc))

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
# copy of rtl/, tb/, model/ and doc/. The change's description (ECO_CHANGE) names the signals that the new logic
# reads, as functions of the release's registers, and the new logic itself. The ECO finds those signals among the
# nets of the routed top, maps the new logic onto the spare cells' kinds, connects each mapped cell to a free spare
# near the pins that it joins, and routes the changed nets again, as a flow variant of its own. No cell is added,
# removed, sized or moved.
ECO_PATCH ?=
ECO_CHANGE ?=
eco_root = $(BUILD)/fdeq_slice_$(ECO_NAME)
eco_source = $(eco_root)/source
eco_work = $(eco_root)/spares
base_results = $(CURDIR)/$(BUILD)/fdeq_slice/results/asap7/fdeq_slice/base
eco_results = $(CURDIR)/$(BUILD)/fdeq_slice/results/asap7/fdeq_slice/$(ECO_NAME)
eco_libs_slow = $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_FOLDER)/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]*.lib*))
SPARE_KINDS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
              XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
# every cell of the libraries but the spare kinds, for the mapping of the new logic
spare_dont_use = $$(for lib in $(SYNTH_LIB_FILES); do case $$lib in *.gz) zcat $$lib;; *) cat $$lib;; esac; done \
    | sed -n 's/^\s*cell\s*(\s*"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\}\s*).*/\1/p' | sort -u \
    | grep -vxF $(foreach kind,$(SPARE_KINDS),-e $(kind)) | tr '\n' ' ')

.PHONY: eco-source eco-synth-fdeq_slice eco-cones-fdeq_slice eco-fdeq_slice eco-timing-fdeq_slice
eco-source:
	test -n "$(ECO_PATCH)" || { echo "name the change's patch under eco/ in ECO_PATCH" >&2; exit 1; }
	rm -rf $(eco_source)
	mkdir -p $(eco_source)
	cp -r rtl tb model doc $(eco_source)/
	patch -d $(eco_source) -p1 --batch --quiet < $(ECO_PATCH)

# the patched RTL, synthesized as the release's top is: the reference of the ECO'd top's proofs
eco-synth-fdeq_slice: SYNTH_LIB_FILES += $(call partition_lib,slow)
eco-synth-fdeq_slice: eco-source $(PLATFORM_STAMP) $(top_views) $(top_sdc)
	$(call run_synthesis,fdeq_slice,$(addprefix $(eco_source)/,$(fdeq_slice_SOURCES)),$(top_sdc),$(eco_root)/synth/fdeq_slice.v,$(eco_root)/synth)

# the points where the patched RTL differs from the release's, by the equivalence checker on the two netlists
eco-cones-fdeq_slice: eco-synth-fdeq_slice
	$(call eco_points,$(call synth_dir,fdeq_slice)/fdeq_slice.v,$(eco_root)/synth/fdeq_slice.v,$(eco_root)/points)

# the new logic on the spares of the routed release top
eco-fdeq_slice: eco-cones-fdeq_slice
	test -n "$(ECO_CHANGE)" || { echo "name the change's description under eco/ in ECO_CHANGE" >&2; exit 1; }
	test -f $(base_results)/6_final.odb || { echo "run make final-fdeq_slice first" >&2; exit 1; }
	rm -rf $(eco_work) $(eco_results)
	mkdir -p $(eco_work) $(eco_results)
	flow/eco/spare_eco.py find --change $(ECO_CHANGE) --netlist $(base_results)/6_final.v --def $(base_results)/6_final.def \
	    --liberty $(eco_libs_slow) --output $(eco_work)/found.json | tee $(eco_work)/find.log
	flow/eco/spare_eco.py cones --change $(ECO_CHANGE) --found $(eco_work)/found.json --work $(eco_work)
	dont_use="$(spare_dont_use)"; \
	for module in $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))))' $(eco_work)/ports.json); do \
	    $(call run_spare_mapping,$(eco_work)/$$module.v,$(eco_work)/$${module}_mapped.v,$(eco_work),$$dont_use) || exit 1; \
	done
	flow/eco/spare_eco.py plan --change $(ECO_CHANGE) --found $(eco_work)/found.json --work $(eco_work) \
	    --netlist $(base_results)/6_final.v --def $(base_results)/6_final.def --liberty $(eco_libs_slow) \
	    --points $(eco_root)/points --tcl $(eco_work)/patch.tcl --report $(eco_work)/assignment.txt
	$(ORFS_TOP) FLOW_VARIANT=$(ECO_NAME) ECO_START_ODB=$(base_results)/6_final.odb ECO_PATCH=$(CURDIR)/$(eco_work)/patch.tcl \
	    ECO_REPORTS=$(CURDIR)/$(eco_work) ECO_CONNECTED_ODB=$(CURDIR)/$(eco_work)/connected.odb \
	    ECO_RESULT_ODB=$(eco_results)/6_1_fill.odb RUN_LOG_NAME_STEM=eco \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_metal.tcl
	test -f $(eco_results)/6_1_fill.odb || { echo "the ECO stage wrote no layout" >&2; exit 1; }
	$(MAKE) --no-print-directory eco-timing-fdeq_slice
	cp $(base_results)/6_final.sdc $(eco_results)/6_1_fill.sdc
	cp $(base_results)/6_final.sdc $(eco_results)/6_final.sdc
	$(ORFS_TOP) FLOW_VARIANT=$(ECO_NAME) ADDITIONAL_GDS=$(partition_results)/6_final.gds do-6_report do-gds
	klayout -zz -r flow/scripts/gds_unique_shapes.py -rd gds=$(eco_results)/6_final.gds
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_NAME) eco-final-timing-fdeq_slice
	cat $(eco_work)/eco_figures.txt

# Slack before and after the change at every endpoint that a tapped net feeds, on the release's database and on
# the connected one before routing, both with placement parasitics: setup at SS and hold at FF in each mode, at
# the faster grade's period.
eco_slack = ECO_ODB=$(1) ECO_TAPPED=$(eco_work)/tapped.txt ECO_NEW_CELLS=$(eco_work)/used.txt ECO_MODE=$(2) \
    ECO_CORNER=$(3) ECO_LIBS="$(call top_corner_libs,$(3))" ECO_SDC=constraints/fdeq_slice_1125.$(2).sdc \
    LAYER_PARASITICS_FILE=flow/asap7_rc.tcl $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/eco_slack.tcl \
    > $(eco_work)/slack_$(4)_$(2)_$(3).txt
eco-timing-fdeq_slice:
	$(foreach check,func:slow shift:fast func:fast,$(foreach state,before:$(base_results)/6_final.odb after:$(eco_work)/connected.odb,\
	$(call eco_slack,$(lastword $(subst :, ,$(state))),$(firstword $(subst :, ,$(check))),$(lastword $(subst :, ,$(check))),$(firstword $(subst :, ,$(state))));))
	flow/eco/slack_table.py $(eco_work) | tee $(eco_work)/slack_table.txt

# worst paths through the used spares of the routed ECO'd top, at the faster grade: setup at SS in func, hold at
# FF in func and in shift
.PHONY: eco-paths-fdeq_slice
eco-paths-fdeq_slice:
	$(foreach check,func:slow func:fast shift:fast,\
	CORNER_NAME=$(lastword $(subst :, ,$(check))) CORNER_LIBS="$(call top_corner_libs,$(lastword $(subst :, ,$(check))))" \
	RESULTS_DIR=$(eco_results) FLOW_SDC_FILE=constraints/fdeq_slice_1125.$(firstword $(subst :, ,$(check))).sdc \
	ECO_CELLS=$(eco_work)/used.txt $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/eco_paths.tcl \
	    > $(eco_work)/paths_$(subst :,_,$(check)).rpt;)
	grep -H -m1 'slack (' $(eco_work)/paths_*.rpt

# the routed ECO'd top timed as the flow times each stage
.PHONY: eco-final-timing-fdeq_slice
eco-final-timing-fdeq_slice:
	$(call top_stage_timing,6_final,slow)
	$(call top_stage_timing,6_final,fast)

# placement ECO
# A change too large for the spares is patched in as new cells: the changed cones, found by comparing the two RTL
# versions point by point, are mapped and placed in free sites near their fan-in, and the layout is repaired and
# routed again in its own results folder. The release's synthesized netlist gets the same patch, as the reference
# of the layout's proof.
eco_cones = $(eco_root)/cones
eco_libs = $(call top_corner_libs,typical)
eco_lefs = $(flat_lefs) $(partition_views)/fdeq_subfilter.lef
fdeq_slice_own_SOURCES = $(filter-out rtl/fdeq_subfilter.sv,$(fdeq_slice_SOURCES))

.PHONY: eco-place-fdeq_slice eco-place-layout-fdeq_slice
eco-place-fdeq_slice: eco-source $(PLATFORM_STAMP) $(top_views)
	test -f $(base_results)/6_final.odb || { echo "run make final-fdeq_slice first" >&2; exit 1; }
	rm -rf $(eco_cones) $(eco_root)/synth
	mkdir -p $(eco_cones) $(eco_root)/synth
	flow/eco/eco_cones.py reach --old . --new $(eco_source) --sources $(fdeq_slice_own_SOURCES) \
	    --stub rtl/fdeq_subfilter.sv:fdeq_subfilter --blackbox fakeram_256x64 ICGx1_ASAP7_75t_R ICGx8DC_ASAP7_75t_R \
	    --models model/asap7_icg.v model/fakeram_256x64.v --top fdeq_slice \
	    --registers $(call synth_dir,fdeq_slice)/fdeq_slice.v --work $(eco_cones) | tee $(eco_cones)/reach.log
	$(call run_cone_mapping,$(eco_cones)/cones.v,$(eco_cones)/cones_mapped.v,$(eco_cones))
	flow/eco/eco_cones.py patch --work $(eco_cones) --mapped $(eco_cones)/cones_mapped.v \
	    --registers $(call synth_dir,fdeq_slice)/fdeq_slice.v --libs "$(eco_libs)" --tcl $(eco_cones)/patch.tcl \
	    --prefix $(ECO_NAME) | tee $(eco_cones)/patch.log
	ECO_LEFS="$(eco_lefs)" ECO_LIBS="$(eco_libs)" ECO_NETLIST=$(call synth_dir,fdeq_slice)/fdeq_slice.v \
	ECO_TOP=fdeq_slice ECO_PATCH=$(eco_cones)/patch.tcl ECO_RESULT=$(eco_root)/synth/fdeq_slice.v \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/eco_netlist.tcl 2>&1 | tee $(eco_root)/synth/patch.log
	$(MAKE) --no-print-directory eco-place-layout-fdeq_slice FLOW_VARIANT=$(ECO_NAME)

# the routed release's database, patched, placed, repaired and routed again in its own results folder
# The partition stays as released, so its GDS comes from its own flow variant.
partition_gds = $(partition_results)/6_final.gds
eco-place-layout-fdeq_slice: $(PLATFORM_STAMP) $(top_views) $(partition_gds)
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

# parasitics as sign-off extracts them
# OpenRCX in OpenROAD on a level's final DEF, with the kit's rules and the via resistances of the layer file, as
# for the hand-off, because the router's own extraction gives about 9% more wire capacitance than sign-off's. The
# kit has one set of rules, so one file serves every corner.
flat_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef
openrcx_spef = $(1)/6_final_openrcx.spef

# $(1) results folder, $(2) LEFs
define extract_openrcx
	HANDOFF_LEFS="$(2)" HANDOFF_DEF=$(1)/6_final.def LAYER_PARASITICS_FILE=flow/asap7_rc.tcl \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_SPEF=$(call openrcx_spef,$(1)) \
	openroad -exit -no_init -threads $(THREADS) flow/scripts/handoff_extract.tcl > $(1)/6_final_openrcx.log 2>&1 \
	    || { tail -5 $(1)/6_final_openrcx.log; exit 1; }
endef

$(call openrcx_spef,$(partition_results)): $(partition_results)/6_final.def flow/asap7_rc.tcl | $(PLATFORM_STAMP)
	$(call extract_openrcx,$(partition_results),$(flat_lefs))

$(call openrcx_spef,$(top_results)) $(call openrcx_spef,$(eco_results)): %/6_final_openrcx.spef: %/6_final.def \
    $(partition_views)/fdeq_subfilter.lef flow/asap7_rc.tcl | $(PLATFORM_STAMP)
	$(call extract_openrcx,$*,$(flat_lefs) $(partition_views)/fdeq_subfilter.lef)

# flat timing
# Both levels' final netlists and parasitics, one session for each mode and corner, under the constraints of
# each grade, with a summary for each grade. In func it also writes the worst paths by class and, at SS, the
# worst crossings of the partition boundary, and judges hold at the error input registers against
# FLAT_ERROR_HOLD at FF, because no hold padding is allowed on that path. Setup is held at 0 or more and every
# hold line, in both modes and at both corners, at FLAT_HOLD or more.
FLAT_ERROR_HOLD ?= 5.0
FLAT_HOLD ?= 5.0
flat_dir = $(BUILD)/flat
FLAT_NAMES = $(call grade_names,fdeq_slice)
flat_top_results = $(if $(findstring _$(ECO_NAME),$(1)),$(eco_results),$(top_results))

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_NAMES))
flat-timing: $(addprefix flat-timing-,$(FLAT_NAMES))

$(addprefix flat-timing-,$(FLAT_NAMES)): flat-timing-%: $(PLATFORM_STAMP)
	test -f $(call flat_top_results,$*)/6_final.v || { echo "run make final-fdeq_slice first" >&2; exit 1; }
	test -f $(partition_results)/6_final.v || { echo "run make final-fdeq_subfilter first" >&2; exit 1; }
	$(MAKE) --no-print-directory $(call openrcx_spef,$(partition_results)) $(call openrcx_spef,$(call flat_top_results,$*))
	rm -rf $(flat_dir)/$*
	mkdir -p $(flat_dir)/$*
	for mode in func shift; do for corner in slow fast; do \
	    FLAT_NAME=$* FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/$(call constraints_of,$*).$$mode.sdc FLAT_LEFS="$(flat_lefs)" \
	    FLAT_LIBS="$$(case $$corner in slow) echo '$(call corner_libs,slow)';; fast) echo '$(call corner_libs,fast)';; esac)" \
	    FLAT_NETLISTS="$(partition_results)/6_final.v $(call flat_top_results,$*)/6_final.v" \
	    FLAT_TOP_SPEF=$(call openrcx_spef,$(call flat_top_results,$*)) FLAT_PARTITION_SPEF=$(call openrcx_spef,$(partition_results)) \
	    FLAT_PARTITION_SDC=constraints/$(call partition_of,$(call constraints_of,$*)).func.sdc FLAT_ERROR_HOLD=$(FLAT_ERROR_HOLD) \
	    FLAT_HOLD=$(FLAT_HOLD) FLAT_DIR=$(flat_dir)/$* $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/flat_timing.tcl \
	        2>&1 | tee $(flat_dir)/$*/$${mode}_$$corner.log; \
	done; done
	cat $(flat_dir)/$*/summary_{func,shift}_{fast,slow}.txt > $(flat_dir)/$*/summary.txt
	cat $(flat_dir)/$*/summary.txt
	met=$$(grep -c ' MET$$' $(flat_dir)/$*/summary.txt || true); \
	violated=$$(grep -c ' VIOLATED$$' $(flat_dir)/$*/summary.txt || true); \
	if [ "$$violated" -gt 0 ] || [ "$$met" -eq 0 ]; then \
	    echo "FLAT TIMING FAIL: $*, $$violated of $$((met + violated)) figures violated"; exit 1; \
	fi; \
	echo "FLAT TIMING PASS: $*, $$met figures met in func and shift at SS and FF"

# The hold bar seen to fail: func at FF of one grade with every clock's hold uncertainty raised by the worst hold
# of that grade's flat timing less FLAT_FAULT_HOLD, so that the worst hold lands between 0 and FLAT_HOLD. The
# check must then mark the hold line VIOLATED. Run make flat-timing-NAME first.
FLAT_FAULT_NAME ?= fdeq_slice
FLAT_FAULT_HOLD ?= 2.5
flat_fault_dir = $(flat_dir)/fault_$(FLAT_FAULT_NAME)

.PHONY: flat-timing-fault
flat-timing-fault: $(PLATFORM_STAMP)
	test -f $(flat_dir)/$(FLAT_FAULT_NAME)/summary_func_fast.txt || { echo "run make flat-timing-$(FLAT_FAULT_NAME) first" >&2; exit 1; }
	rm -rf $(flat_fault_dir)
	mkdir -p $(flat_fault_dir)
	worst=$$(sed -n 's/^.* func  *fast hold  *worst  *\([-0-9.]*\) ps.*$$/\1/p' $(flat_dir)/$(FLAT_FAULT_NAME)/summary_func_fast.txt); \
	uncertainty=$$(sed -n 's/^set_clock_uncertainty -hold \([0-9.]*\) \[get_clocks clk\]$$/\1/p' \
	               constraints/$(call constraints_of,$(FLAT_FAULT_NAME)).func.sdc); \
	test -n "$$worst" && test -n "$$uncertainty" || { echo "FLAT HOLD FAULT FAIL: no hold figure or clock uncertainty to start from"; exit 1; }; \
	raised=$$(python3 -c "print(round($$uncertainty + $$worst - $(FLAT_FAULT_HOLD), 3))"); \
	echo "worst hold $$worst ps at FF, hold uncertainty $$uncertainty ps raised to $$raised ps"; \
	FLAT_NAME=$(FLAT_FAULT_NAME) FLAT_MODE=func FLAT_CORNER=fast FLAT_SDC=constraints/$(call constraints_of,$(FLAT_FAULT_NAME)).func.sdc \
	FLAT_LEFS="$(flat_lefs)" FLAT_LIBS="$(call corner_libs,fast)" \
	FLAT_NETLISTS="$(partition_results)/6_final.v $(call flat_top_results,$(FLAT_FAULT_NAME))/6_final.v" \
	FLAT_TOP_SPEF=$(call openrcx_spef,$(call flat_top_results,$(FLAT_FAULT_NAME))) FLAT_PARTITION_SPEF=$(call openrcx_spef,$(partition_results)) \
	FLAT_PARTITION_SDC=constraints/$(call partition_of,$(call constraints_of,$(FLAT_FAULT_NAME))).func.sdc \
	FLAT_ERROR_HOLD=$(FLAT_ERROR_HOLD) FLAT_HOLD=$(FLAT_HOLD) FLAT_FAULT_HOLD_UNCERTAINTY=$$raised FLAT_DIR=$(flat_fault_dir) \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/flat_timing.tcl > $(flat_fault_dir)/func_fast.log 2>&1 \
	    || { tail -5 $(flat_fault_dir)/func_fast.log; echo "FLAT HOLD FAULT FAIL: the check did not run"; exit 1; }
	grep ' hold ' $(flat_fault_dir)/summary_func_fast.txt | head -1
	line=$$(grep ' func  *fast hold  *worst' $(flat_fault_dir)/summary_func_fast.txt); \
	worst=$$(echo "$$line" | sed -n 's/^.* worst  *\([-0-9.]*\) ps.*$$/\1/p'); \
	if [ -n "$$worst" ] && python3 -c "import sys; sys.exit(not (0 <= $$worst < $(FLAT_HOLD)))" && \
	   echo "$$line" | grep -q ' VIOLATED$$'; then \
	    echo "FLAT HOLD FAULT PASS: a worst hold of $$worst ps at FF is marked VIOLATED against $(FLAT_HOLD) ps"; \
	else \
	    echo "FLAT HOLD FAULT FAIL: the hold line reads '$$line'"; exit 1; \
	fi

# worst paths by class, each level alone
# A level's final layout as sign-off times it, in OpenROAD from the DEF with the same extraction, under the func
# constraints of one of its sign-off names, setup at SS and hold at FF, the top with the partition's timing views.
# OpenROAD times them because the router's timer takes the early clock arrival of the register that an output
# delay refers to, where sign-off's takes the late one. Each class gives its worst path among at most
# TIMING_CLASS_PATHS endpoints a query.
TIMING_CLASS_PATHS ?= 1000
timing_class_dir = $(BUILD)/checks/timing_classes/$(1)
timing_class_file = $(call timing_class_dir,$(1))/$(if $(filter max,$(2)),setup,hold)_$(3)

# $(1) sign-off name, $(2) level, $(3) results folder, $(4) max or min, $(5) corner, $(6) libraries, $(7) LEFs
define timing_classes
	STAGE=6_final CORNER_NAME=$(5) CORNER_LIBS="$(6)" CLASS_LEFS="$(7)" RESULTS_DIR=$(3) \
	FLOW_SDC_FILE=constraints/$(1).func.sdc CLASS_SPEF=$(call openrcx_spef,$(3)) CLASS_LEVEL=$(2) CLASS_DELAY=$(4) \
	CLASS_PATHS=$(TIMING_CLASS_PATHS) CLASS_REPORT=$(call timing_class_file,$(1),$(4),$(5)).txt \
	openroad -exit -no_init -threads $(THREADS) flow/scripts/path_classes.tcl > $(call timing_class_file,$(1),$(4),$(5)).log 2>&1 \
	    || { tail -5 $(call timing_class_file,$(1),$(4),$(5)).log; exit 1; }
endef

TIMING_CLASS_PARTITIONS = $(call grade_names,fdeq_subfilter)
TIMING_CLASS_TOPS = $(call grade_names,fdeq_slice)

.PHONY: $(addprefix timing-classes-,$(TIMING_CLASS_PARTITIONS) $(TIMING_CLASS_TOPS))
$(addprefix timing-classes-,$(TIMING_CLASS_PARTITIONS)): timing-classes-%: $(call openrcx_spef,$(partition_results))
	rm -rf $(call timing_class_dir,$*)
	mkdir -p $(call timing_class_dir,$*)
	$(call timing_classes,$*,partition,$(partition_results),max,slow,$(call corner_libs,slow),$(flat_lefs))
	$(call timing_classes,$*,partition,$(partition_results),min,fast,$(call corner_libs,fast),$(flat_lefs))
	cat $(call timing_class_dir,$*)/setup_slow.txt $(call timing_class_dir,$*)/hold_fast.txt

$(addprefix timing-classes-,$(TIMING_CLASS_TOPS)): timing-classes-%: $(call openrcx_spef,$(top_results)) $(top_views)
	rm -rf $(call timing_class_dir,$*)
	mkdir -p $(call timing_class_dir,$*)
	$(call timing_classes,$*,top,$(top_results),max,slow,$(call top_corner_libs,slow),$(flat_lefs) $(partition_views)/fdeq_subfilter.lef)
	$(call timing_classes,$*,top,$(top_results),min,fast,$(call top_corner_libs,fast),$(flat_lefs) $(partition_views)/fdeq_subfilter.lef)
	cat $(call timing_class_dir,$*)/setup_slow.txt $(call timing_class_dir,$*)/hold_fast.txt
