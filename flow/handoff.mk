# Include after Makefile.flow.mk, flow/fdeq_slice.mk and checks/checks.mk, whose macros this uses.

# hand-off
# Every signed-off level as chip integration takes them, in build/handoff, which is never committed. The
# parasitics and the evaluated constraints come from OpenROAD, which extracts and times as sign-off does. The
# top's timing models and abstract come from the router, as the partition's views do. Each level has one set
# of physical views and timing models, and constraints for each grade under the grade's sign-off name.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS = 4
handoff_logs = $(BUILD)/handoff_logs
handoff_corners = slow typical fast
handoff_modes = func shift

# levels
# An ECO'd top, made when ECO_PATCH names a change, is a level of its own, next to the release's top, with its
# layout in its own flow variant. It keeps the top's module, ports and constraints, and its sign-off names add
# the ECO's name to the top's.
eco_levels = $(if $(ECO_PATCH),fdeq_slice_$(ECO_NAME))
top_levels = fdeq_slice $(eco_levels)
handoff_levels = fdeq_subfilter $(top_levels)
release_name = $(subst _$(ECO_NAME),,$(1))
level_results = $(if $(filter $(eco_levels),$(1)),$(eco_results),$(call results_dir,$(1)))
level_target = $(if $(filter $(eco_levels),$(1)),eco-$(call release_name,$(1)),final-$(1))

# constraints of one grade's level and mode, as its sign-off configuration reads them
# The partition's shift constraints serve every grade.
common_constraints = constraints/fdeq_subfilter.shift.sdc
grade_constraints_fdeq_subfilter_1125.shift = $(common_constraints)
grade_constraints_fdeq_subfilter_1200.shift = $(common_constraints)
grade_constraints = $(or $(grade_constraints_$(call release_name,$(1)).$(2)),constraints/$(call release_name,$(1)).$(2).sdc)
level_constraints = $(sort $(foreach name,$(call grade_names,$(1)),$(foreach mode,$(handoff_modes),\
                    $(call grade_constraints,$(name),$(mode)))))

# clock gates
# The kit's clock gates pass no rising edge in the timer while SE or ENA is held at 1, which leaves their
# registers unclocked in shift and moves the reference registers of the port budgets. Sign-off times them, so
# the views and constraints are made with the kit's sequential libraries without that when condition on the
# gates' falling arc. The hand-off carries no kit file, only the script that makes them, which integration runs
# on its own copy of the kit.
HANDOFF_KIT_DIR ?= $(BUILD)/handoff_kit
clock_gate_script = flow/scripts/clock_gate_libs.py
sequential_libs = $(foreach corner,$(handoff_corners),$(foreach lib,$(call corner_libs,$(corner)),\
                  $(if $(findstring _SEQ_,$(notdir $(lib))),$(lib))))

# $(1) corner, $(2) folder of the edited libraries
cell_libs = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(2)/$(notdir $(lib)),$(lib)))

# $(1) level, $(2) corner
handoff_level = $(HANDOFF_DIR)/$(1)
handoff_lefs = $(flat_lefs) $(if $(filter $(top_levels),$(1)),$(call handoff_level,fdeq_subfilter)/fdeq_subfilter.lef)
handoff_libs = $(call cell_libs,$(2),$(HANDOFF_KIT_DIR)/lib) \
               $(if $(filter $(top_levels),$(1)),$(call handoff_level,fdeq_subfilter)/fdeq_subfilter_$(2).lib)

# $(1) log, the rest a command
handoff_run = $(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# netlist without fill, decap and tap cells
define handoff_netlist
	$(call handoff_run,$(handoff_logs)/$(1)_netlist.log,NETLIST_ODB=$(call level_results,$(1))/6_final.odb \
	    NETLIST_DROP_PORTS="" NETLIST_FILE=$(CURDIR)/$(handoff_logs)/$(1).v \
	    $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/write_netlist.tcl)
	{ echo "// written by make handoff (flow/scripts/write_netlist.tcl) from the final layout without fill, decap and tap cells"; \
	  cat $(handoff_logs)/$(1).v; } > $(call handoff_level,$(1))/$(1).v
endef

# parasitics, one corner a session
define handoff_parasitics
	$(foreach corner,$(handoff_corners),$(call handoff_run,$(handoff_logs)/$(1)_spef_$(corner).log,\
	    HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_DEF=$(call level_results,$(1))/6_final.def \
	    LAYER_PARASITICS_FILE=flow/asap7_rc.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    HANDOFF_SPEF=$(call handoff_level,$(1))/$(1)_$(corner).spef \
	    openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_extract.tcl);)
endef

# constraints of one grade, one mode and corner a session
# The port budgets count from the register nearest the mean clock arrival, which is another register at
# each corner, so each corner has its own file, as sign-off reads one corner a session.
# $(1) level, $(2) the grade's sign-off name
define handoff_constraints
	$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
	$(call handoff_run,$(handoff_logs)/$(2)_sdc_$(mode)_$(corner).log,\
	    HANDOFF_CORNER=$(corner) HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),$(corner))" \
	    HANDOFF_DEF=$(call level_results,$(1))/6_final.def HANDOFF_SPEF=$(call handoff_level,$(1))/$(1)_$(corner).spef \
	    HANDOFF_CONSTRAINTS=$(call grade_constraints,$(2),$(mode)) HANDOFF_SDC=$(call handoff_level,$(1))/$(2).$(mode).$(corner).sdc \
	    openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_sdc.tcl);))
	{ $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
	    sed -n 's/^REFERENCE /$(2) $(mode) /p' $(handoff_logs)/$(2)_sdc_$(mode)_$(corner).log;)) } \
	    | tee $(handoff_logs)/$(2)_reference_pins.txt

endef

# timing models and abstract of a top, one corner a session
# They come from the constraints that the layout was closed with, as the partition's views do, and serve every
# grade. The ECO'd top was routed again under the release top's constraints.
view_constraints = $(handoff_logs)/$(call release_name,$(1))$(FLOW_GRADE).func.views.sdc

define handoff_models
	$(foreach corner,$(handoff_corners),$(call handoff_run,$(handoff_logs)/$(1)_model_$(corner).log,\
	    HANDOFF_CORNER=$(corner) HANDOFF_NAME=$(1) HANDOFF_LIBS="$(call handoff_libs,$(1),$(corner))" \
	    HANDOFF_ODB=$(call level_results,$(1))/6_final.odb HANDOFF_SPEF=$(call handoff_level,$(1))/$(1)_$(corner).spef \
	    HANDOFF_VIEW_SDC=$(call view_constraints,$(1)) HANDOFF_LEVEL_DIR=$(call handoff_level,$(1)) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_model.tcl);)
endef

# $(1) level
# The ECO'd top must be newer than the release's top that it was made from.
define handoff_start
	test -f $(call level_results,$(1))/6_final.odb || { echo "run make $(call level_target,$(1)) first" >&2; exit 1; }
	test ! $(call level_results,$(call release_name,$(1)))/6_final.odb -nt $(call level_results,$(1))/6_final.odb || \
	    { echo "$(1) is older than $(call release_name,$(1)): run make $(call level_target,$(1))" >&2; exit 1; }
	rm -rf $(call handoff_level,$(1))
	mkdir -p $(call handoff_level,$(1)) $(handoff_logs)
	cp $(call level_results,$(1))/6_final.gds $(call handoff_level,$(1))/$(1).gds
endef

# every file of one level, and of the set as a whole, as make handoff writes them
# $(1) level
level_views = $(addprefix $(1)/,$(1).gds $(1).lef $(1).v $(foreach corner,$(handoff_corners),$(1)_$(corner).lib) \
              $(foreach corner,$(handoff_corners),$(1)_$(corner).spef) \
              $(foreach name,$(call grade_names,$(1)),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
              $(name).$(mode).$(corner).sdc)))) \
              $(addprefix constraints/,$(notdir $(call level_constraints,$(1))))
set_files = flow/setup_platform.sh flow/asap7_rc.tcl
set_views = $(notdir $(set_files)) scripts/$(notdir $(clock_gate_script))

# A folder of a level that this hand-off does not write, such as a retired ECO level, is removed, so that the
# manifest does not list its stale views.
.PHONY: handoff handoff-libs $(addprefix handoff-,$(handoff_levels))
handoff: $(addprefix handoff-,$(handoff_levels))
	rm -rf $(filter-out $(handoff_levels:%=$(HANDOFF_DIR)/%/),$(wildcard $(HANDOFF_DIR)/*/))
	mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/scripts
	cp $(sort $(foreach level,$(handoff_levels),$(call level_constraints,$(level)))) $(HANDOFF_DIR)/constraints/
	cp $(set_files) $(HANDOFF_DIR)/
	cp $(clock_gate_script) $(HANDOFF_DIR)/scripts/
	flow/scripts/handoff_manifest.py write $(HANDOFF_DIR) --edited $(HANDOFF_KIT_DIR)/lib --common $(common_constraints) \
	    $(foreach level,$(handoff_levels),--level $(level) $(call level_constraints,$(level))) \
	    $(foreach corner,$(handoff_corners),--kit $(corner_tag_$(corner)) $(call corner_libs,$(corner)))
	cat $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_DIR)/MANIFEST.sha256

handoff-libs: $(PLATFORM_STAMP)
	rm -rf $(HANDOFF_KIT_DIR)/lib
	$(clock_gate_script) --output $(HANDOFF_KIT_DIR)/lib $(sequential_libs)

# The partition's abstract and models are the views that the tops were built and signed off with.
handoff-fdeq_subfilter: $(PLATFORM_STAMP) handoff-libs
	test ! $(partition_results)/6_final.odb -nt $(call partition_lib,slow) || \
	    { echo "the views are older than the final layout: run make views-fdeq_subfilter" >&2; exit 1; }
	$(call handoff_start,fdeq_subfilter)
	cp $(partition_views)/fdeq_subfilter.lef $(foreach corner,$(handoff_corners),$(call partition_lib,$(corner))) \
	    $(call handoff_level,fdeq_subfilter)/
	$(call handoff_netlist,fdeq_subfilter)
	$(call handoff_parasitics,fdeq_subfilter)
	$(foreach name,$(call grade_names,fdeq_subfilter),$(call handoff_constraints,fdeq_subfilter,$(name)))

# A top's GDS is already merged with the partition's.
$(addprefix handoff-,$(top_levels)): handoff-%: handoff-fdeq_subfilter \
                                    $(foreach level,$(top_levels),$(call view_constraints,$(level)))
	$(call handoff_start,$*)
	$(call handoff_netlist,$*)
	$(call handoff_parasitics,$*)
	$(call handoff_models,$*)
	$(foreach name,$(call grade_names,$*),$(call handoff_constraints,$*,$(name)))

$(handoff_logs)/%.func.views.sdc: constraints/%.func.sdc
	mkdir -p $(@D)
	{ echo "# generated from $< by make without its set_driving_cell lines and without holding scan_en low"; \
	  grep -v '^set_driving_cell' $< | $(without_scan_en_case) | cat -s; } > $@

# hand-off check
# Every file of the hand-off is read in fresh sessions of the timer, with only the kit's cells beside it: the
# netlists link, the parasitics cover every net, the constraints match every object, each level times at each
# grade as that grade's sign-off run timed it, and each top's timing model agrees with its layout at every
# interface under each grade's constraints. The manifest must match its own checksum and its checksums the
# folder, each level must have every view, and the ECO'd top's abstract must equal the release top's, since the
# ECO changes no pin, outline or obstruction.
# CHECK_HANDOFF_DIR names another hand-off folder, such as a damaged copy.
CHECK_HANDOFF_DIR ?= $(HANDOFF_DIR)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
handoff_check = $(CHECKS_DIR)/handoff
handoff_results = $(handoff_check)/results.txt

# $(1) level, $(2) corner
check_lefs = $(flat_lefs) $(if $(filter $(top_levels),$(1)),$(CHECK_HANDOFF_DIR)/fdeq_subfilter/fdeq_subfilter.lef)
check_libs = $(call cell_libs,$(2),$(handoff_check)/lib) \
             $(if $(filter $(top_levels),$(1)),$(CHECK_HANDOFF_DIR)/fdeq_subfilter/fdeq_subfilter_$(2).lib)

# $(1) level, $(2) figure; empty when sign-off's report lacks it
signoff_figure = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
                 $(HANDOFF_SIGNOFF)/$(1)/report.json $(2) 2>/dev/null)

# $(1) log, the rest a command; a session that ends badly leaves a failure
check_run = $(2) > $(1) 2>&1 || echo "FAIL session $(notdir $(1)): status $$?, see $(1)" >> $(handoff_results)

# Each level's timing against sign-off's is read in OpenROAD, the timer that sign-off runs. The router's own timer
# computed 1.6 ps more on one AO32x1 driving a 4.5 fF RC net at FF than sign-off did, on the same parasitics, and
# OpenROAD agreed with sign-off there to 0.03 ps (the partition of release 1.4, shift, FF).
HANDOFF_TIMER ?= openroad

# $(1) level, $(2) the grade's sign-off name
# The netlist of the ECO'd top keeps the release top's module name.
define check_level
	$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
	$(call check_run,$(handoff_check)/$(2)_$(mode)_$(corner).log,\
	    CHECK_LEVEL=$(call release_name,$(1)) CHECK_NAME=$(2) CHECK_MODE=$(mode) CHECK_CORNER=$(corner) \
	    CHECK_LEFS="$(call check_lefs,$(1))" CHECK_LIBS="$(call check_libs,$(1),$(corner))" \
	    CHECK_NETLIST=$(CHECK_HANDOFF_DIR)/$(1)/$(1).v CHECK_SPEF=$(CHECK_HANDOFF_DIR)/$(1)/$(1)_$(corner).spef \
	    CHECK_SDC=$(CHECK_HANDOFF_DIR)/$(1)/$(2).$(mode).$(corner).sdc \
	    CHECK_SETUP_NS=$(call signoff_figure,$(2),setup_slack_$(mode)_$(corner_tag_$(corner))_ns) \
	    CHECK_HOLD_NS=$(call signoff_figure,$(2),hold_slack_$(mode)_$(corner_tag_$(corner))_ns) \
	    $(if $(filter $(top_levels:=.func),$(1).$(mode)),CHECK_BOUNDARY_SDC=$(handoff_check)/boundary_$(2)_$(corner).sdc) \
	    CHECK_RESULTS=$(handoff_results) \
	    $(HANDOFF_TIMER) -exit -no_init -threads $(HANDOFF_THREADS) checks/handoff_check.tcl);))
endef

# a top's layout and its timing model under the same boundary constraints of one grade
# $(1) level, $(2) the grade's sign-off name
define check_model
	$(foreach corner,$(handoff_corners),\
	$(call check_run,$(handoff_check)/$(2)_layout_$(corner).log,\
	    CHECK_DESIGN=layout CHECK_NAME=$(2) CHECK_CORNER=$(corner) CHECK_LEFS="$(call check_lefs,$(1))" \
	    CHECK_LIBS="$(call check_libs,$(1),$(corner))" CHECK_NETLIST=$(CHECK_HANDOFF_DIR)/$(1)/$(1).v \
	    CHECK_SPEF=$(CHECK_HANDOFF_DIR)/$(1)/$(1)_$(corner).spef \
	    CHECK_BOUNDARY_SDC=$(handoff_check)/boundary_$(2)_$(corner).sdc CHECK_LAYOUT_SLACKS=$(handoff_check)/layout_$(2)_$(corner).txt \
	    CHECK_RESULTS=$(handoff_results) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) checks/handoff_boundary.tcl);\
	$(call check_run,$(handoff_check)/$(2)_model_$(corner).log,\
	    CHECK_DESIGN=model CHECK_NAME=$(2) CHECK_CORNER=$(corner) CHECK_LEFS="$(flat_lefs) $(CHECK_HANDOFF_DIR)/$(1)/$(1).lef" \
	    CHECK_LIBS="$(call cell_libs,$(corner),$(handoff_check)/lib) $(CHECK_HANDOFF_DIR)/$(1)/$(1)_$(corner).lib" \
	    CHECK_NETLIST=$(CHECK_HANDOFF_DIR)/$(1)/$(1).v CHECK_WORK=$(handoff_check) \
	    CHECK_BOUNDARY_SDC=$(handoff_check)/boundary_$(2)_$(corner).sdc CHECK_LAYOUT_SLACKS=$(handoff_check)/layout_$(2)_$(corner).txt \
	    CHECK_RESULTS=$(handoff_results) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) checks/handoff_boundary.tcl);)
endef

# the ECO'd top's abstract against the release top's, byte for byte
# $(1) ECO level
define check_abstract
	release=$(CHECK_HANDOFF_DIR)/$(call release_name,$(1))/$(call release_name,$(1)).lef; \
	eco=$(CHECK_HANDOFF_DIR)/$(1)/$(1).lef; \
	if difference=$$(cmp $$release $$eco 2>&1); then \
	    echo "PASS abstract $(1): $(1).lef equals $(call release_name,$(1)).lef, $$(wc -c < $$eco) bytes"; \
	else \
	    echo "FAIL abstract $(1): $(1).lef differs from $(call release_name,$(1)).lef ($$difference)"; \
	fi >> $(handoff_results)
endef

# kit libraries
# The hand-off's own script rebuilds the edited libraries from the kit as installed, and every session reads
# those, as integration will. Without them no session can run, so the check stops on a failure here.
define check_kit_libs
	if $(CHECK_HANDOFF_DIR)/scripts/clock_gate_libs.py --output $(handoff_check)/lib $(sequential_libs) \
	    > $(handoff_check)/clock_gate_libs.log 2>&1; then \
	    made=$$(ls $(handoff_check)/lib | sort | xargs); \
	    listed=$$(awk '$$3 == "edited" {print $$1}' $(CHECK_HANDOFF_DIR)/MANIFEST.txt 2>/dev/null \
	              | sort | xargs || true); \
	    if [ "$$made" = "$$listed" ]; then \
	        echo "PASS libraries: $$(echo $$made | wc -w) made from the kit by the hand-off's script, as listed"; \
	    else \
	        echo "FAIL libraries: the script made $${made:-nothing}, the manifest lists $${listed:-nothing} as edited"; \
	    fi; \
	else \
	    echo "FAIL libraries: the hand-off's script failed on the kit, see $(handoff_check)/clock_gate_libs.log"; \
	fi >> $(handoff_results)
	grep -q '^PASS libraries' $(handoff_results) || \
	    { cat $(handoff_check)/clock_gate_libs.log $(handoff_results); \
	      echo "HANDOFF CHECK FAIL: no libraries to time $(CHECK_HANDOFF_DIR) with"; exit 1; }
endef

.PHONY: check-handoff
check-handoff: $(PLATFORM_STAMP)
	rm -rf $(handoff_check)
	mkdir -p $(handoff_check)
	touch $(handoff_results)
	$(call check_run,$(handoff_check)/manifest.log,\
	    flow/scripts/handoff_manifest.py check $(CHECK_HANDOFF_DIR) --results $(handoff_results))
	$(call check_run,$(handoff_check)/views.log,\
	    flow/scripts/handoff_manifest.py views $(CHECK_HANDOFF_DIR) --results $(handoff_results) \
	    $(foreach level,$(handoff_levels),--views $(level) $(call level_views,$(level))) --views set $(set_views))
	$(check_kit_libs)
	$(foreach level,$(handoff_levels),$(foreach name,$(call grade_names,$(level)),$(call check_level,$(level),$(name))))
	$(foreach level,$(top_levels),$(foreach name,$(call grade_names,$(level)),$(call check_model,$(level),$(name))))
	$(foreach level,$(eco_levels),$(call check_abstract,$(level));)
	cat $(handoff_results)
	passed=$$(grep -c '^PASS' $(handoff_results) || true); failed=$$(grep -c '^FAIL' $(handoff_results) || true); \
	if [ "$$failed" -gt 0 ] || [ "$$passed" -eq 0 ]; then \
	    echo "HANDOFF CHECK FAIL: $$failed of $$((passed + failed)) items failed in $(CHECK_HANDOFF_DIR)"; exit 1; \
	fi; \
	echo "HANDOFF CHECK PASS: $$passed items in $(CHECK_HANDOFF_DIR)"
