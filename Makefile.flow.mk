SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

THREADS ?= 8
DESIGNS := fdeq_subfilter
DESIGN ?= fdeq_subfilter
FLOW_VARIANT ?= base

# the installed OpenROAD-flow-scripts
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD ?= build
CI_BUILD = build/ci

include tools/tools.mk

# platform
PLATFORM_DIR := $(CURDIR)/build/platform/asap7_fdeq
PLATFORM_STAMP := $(PLATFORM_DIR)/config.mk
KIT_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: platform
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): flow/setup_platform.sh flow/asap7_rc.tcl
	flow/setup_platform.sh $(PLATFORM_DIR)

# layer rc
# flow/asap7_rc.tcl is committed. This rule writes it again from the kit's files and the routed partition's
# figures in flow/asap7_rc_routed.txt, which make rc-figures measures.
.PHONY: rc
rc:
	flow/derive_rc.py $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/rcx_patterns.rules \
	    --routed flow/asap7_rc_routed.txt --routed-top flow/asap7_rc_top_routed.txt > flow/asap7_rc.tcl.new
	mv flow/asap7_rc.tcl.new flow/asap7_rc.tcl

# libraries for synthesis
# Slow corner, RVT first, since the first file sets the units and RVT gives the flops. The macro comes last.
LIB_FOLDER = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_FOLDER)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                  $(LIB_FOLDER)/fakeram_256x64.lib
SYNTH_DONT_USE = $(shell sed -n 's/^export DONT_USE_CELLS *+\{0,1\}= *//p' $(PLATFORM_DIR)/config.mk) \
                 DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# libraries by corner
# The kit has a second, newer RVT FF file of the SIMPLE cells (250407); the 21xxxx and 22xxxx files are the
# set that the platform itself lists. The tap banks have a typical view only, used at every corner.
corner_tag_slow = SS
corner_tag_typical = TT
corner_tag_fast = FF
corner_libs = $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_FOLDER)/asap7sc7p5t_*_$(vt)_$(corner_tag_$(1))_nldm_2[12]*.lib*)) \
              $(LIB_FOLDER)/fakeram_256x64.lib

# sources
fdeq_subfilter_SOURCES = rtl/fdeq_pkg.sv rtl/fdeq_clock_gate.sv rtl/fdeq_sram_256x64.sv \
                         rtl/fdeq_sf_banks.sv rtl/fdeq_sf_filter.sv rtl/fdeq_sf_update.sv \
                         rtl/fdeq_sf_tap_access.sv rtl/fdeq_subfilter.sv

# stage folders
synth_dir = $(BUILD)/$(1)/synth
results_dir = $(CURDIR)/$(BUILD)/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)
reports_dir = $(CURDIR)/$(BUILD)/$(1)/reports/asap7/$(1)/$(FLOW_VARIANT)
flow_sdc = $(BUILD)/$(1)/flow.sdc

# the stock flow, from the netlist of synthesis on
# Each target runs its stages anew (the flow's do- targets), because make does not remake them on account of
# the netlist passed with -o.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
       PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) \
       OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(shell command -v yosys) PROJECT_ROOT=$(CURDIR) \
       -o $(call results_dir,$(1))/1_2_yosys.v -o $(call results_dir,$(1))/1_2_yosys.sdc

# flow constraints
# Synthesis and layout read the func constraints with scan_en left free, so that shift paths are timed at the
# functional period and get hold repair. Sign-off holds scan_en in each of its modes.
SCAN_EN_NOTE = \# scan_en is held low here, and the flow leaves it free so that shift paths get hold repair
SCAN_EN_CASE = set_case_analysis 0 [get_ports scan_en]
without_scan_en_case = grep -vxF -e '$(SCAN_EN_NOTE)' -e '$(SCAN_EN_CASE)'

# Each level is laid out once, at the 1.2 GHz grade's period, and signed off at all three grades.
FLOW_GRADE = _1200

# sign-off names of a level at its three grades, and the partition of a top's grade
grade_names = $(1) $(1)_1125 $(1)_1200
partition_of = $(patsubst fdeq_slice%,fdeq_subfilter%,$(subst _$(ECO_NAME),,$(1)))

# the sign-off names of a metal-only ECO of the top at every grade, and the release's name that gives each its
# constraints
ECO_NAME ?= eco
eco_names = $(call grade_names,fdeq_slice_$(ECO_NAME))
constraints_of = $(subst _$(ECO_NAME),,$(1))

$(BUILD)/%/flow.sdc: constraints/%$(FLOW_GRADE).func.sdc
	mkdir -p $(@D)
	grep -qxF '$(SCAN_EN_CASE)' $< || { echo "$< holds no case analysis on scan_en" >&2; exit 1; }
	{ echo "# written from $< by make without holding scan_en low"; $(without_scan_en_case) $< | cat -s; } > $@

# synthesis
.PHONY: synth $(addprefix synth-,$(DESIGNS))
synth: synth-$(DESIGN)

$(addprefix synth-,$(DESIGNS)): synth-%: $(PLATFORM_STAMP) $(BUILD)/%/flow.sdc
	$(call run_synthesis,$*,$($*_SOURCES),$(call flow_sdc,$*),$(call synth_dir,$*)/$*.v,$(call synth_dir,$*))
	mkdir -p $(call results_dir,$*)
	cp $(call synth_dir,$*)/$*.v $(call results_dir,$*)/1_2_yosys.v
	cp $(call flow_sdc,$*) $(call results_dir,$*)/1_2_yosys.sdc
	flow/count_cells.py $(call synth_dir,$*)/$*.v $(LIB_FOLDER) | tee $(call synth_dir,$*)/cell_count.txt

# floorplan and placement
.PHONY: floorplan place $(addprefix floorplan-,$(DESIGNS)) $(addprefix place-,$(DESIGNS))
floorplan: floorplan-$(DESIGN)
place: place-$(DESIGN)

$(addprefix floorplan-,$(DESIGNS)): floorplan-%: $(PLATFORM_STAMP)
	test -f $(call results_dir,$*)/1_2_yosys.v || { echo "run make synth-$* first" >&2; exit 1; }
	$(call ORFS,$*) do-1_synth do-floorplan
	STAGE_ODB=$(call results_dir,$*)/2_floorplan.odb STAGE_DEF=$(call results_dir,$*)/2_floorplan.def \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/write_def.tcl

$(addprefix place-,$(DESIGNS)): place-%: floorplan-%
	$(call ORFS,$*) do-place
	$(call stage_def,$*,3_place)
	$(call stage_report,$*,3_place,slow)

# stage outputs
# Each stage leaves its database, a DEF of it and a timing report for each corner that it repairs.
define stage_def
	STAGE_ODB=$(call results_dir,$(1))/$(2).odb STAGE_DEF=$(call results_dir,$(1))/$(2).def \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/write_def.tcl
endef

define stage_report
	STAGE=$(2) CORNER_NAME=$(3) CORNER_LIBS="$(call corner_libs,$(3))" RESULTS_DIR=$(call results_dir,$(1)) \
	FLOW_SDC_FILE=$(call flow_sdc,$(1)) LAYER_PARASITICS_FILE=flow/asap7_rc.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	    flow/scripts/report_stage.tcl 2>&1 | tee $(call reports_dir,$(1))/$(2)_$(3).log
endef

# clock tree, routing and the final layout
# Each stage starts from the database that the stage before it left.
.PHONY: cts route final $(addprefix cts-,$(DESIGNS)) $(addprefix route-,$(DESIGNS)) $(addprefix final-,$(DESIGNS))
cts: cts-$(DESIGN)
route: route-$(DESIGN)
final: final-$(DESIGN)

$(addprefix cts-,$(DESIGNS)): cts-%: $(PLATFORM_STAMP)
	test -f $(call results_dir,$*)/3_place.odb || { echo "run make place-$* first" >&2; exit 1; }
	$(call ORFS,$*) do-cts
	$(call stage_def,$*,4_cts)
	$(call stage_report,$*,4_cts,slow)
	$(call stage_report,$*,4_cts,fast)

$(addprefix route-,$(DESIGNS)): route-%: $(PLATFORM_STAMP)
	test -f $(call results_dir,$*)/4_cts.odb || { echo "run make cts-$* first" >&2; exit 1; }
	$(call ORFS,$*) do-route
	$(call stage_def,$*,5_1_grt)
	$(call stage_report,$*,5_1_grt,slow)
	$(call stage_report,$*,5_1_grt,fast)
	$(call stage_def,$*,5_route)
	$(call stage_report,$*,5_route,slow)
	$(call stage_report,$*,5_route,fast)

$(addprefix final-,$(DESIGNS)): final-%: $(PLATFORM_STAMP)
	test -f $(call results_dir,$*)/5_route.odb || { echo "run make route-$* first" >&2; exit 1; }
	$(call ORFS,$*) do-finish do-gds
	$(call stage_report,$*,6_final,slow)
	$(call stage_report,$*,6_final,fast)

# memory clocks
# Each memory's clock arrival against the registers that feed it (in) and take its output (out), with the
# register of the worst hold path into it, its gate's output slew and delay, hold into it and setup out of it,
# one corner a session: late arrivals at the slow corner, early ones at the fast. A routed stage is read with
# the SPEF that its stage report extracted. Hold counts the flow's uncertainty at the memory clock pins.
MEMORY_CLOCK_STAGE ?= 6_final
bank_hold_uncertainty = $(shell sed -n 's/^export BANK_HOLD_UNCERTAINTY *= *//p' flow/$(1)/config.mk)

# $(1) level, $(2) corner, $(3) libraries, $(4) results folder, $(5) reports folder, $(6) constraints
define memory_clock_report
	rm -f $(5)/memory_clock_$(2).txt
	STAGE=$(MEMORY_CLOCK_STAGE) CORNER_NAME=$(2) CORNER_LIBS="$(3)" RESULTS_DIR=$(4) FLOW_SDC_FILE=$(6) \
	LAYER_PARASITICS_FILE=flow/asap7_rc.tcl BANK_HOLD_UNCERTAINTY=$(call bank_hold_uncertainty,$(1)) \
	MEMORY_CLOCK_REPORT=$(5)/memory_clock_$(2).txt \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/memory_clock_report.tcl \
	    2>&1 | tee $(5)/memory_clock_$(2).log
endef

.PHONY: $(addprefix memory-clock-report-,$(DESIGNS))
$(addprefix memory-clock-report-,$(DESIGNS)): memory-clock-report-%: $(PLATFORM_STAMP) $(BUILD)/%/flow.sdc
	test -f $(call results_dir,$*)/$(MEMORY_CLOCK_STAGE).odb || \
	    { echo "no $(MEMORY_CLOCK_STAGE).odb for $*" >&2; exit 1; }
	mkdir -p $(call reports_dir,$*)
	$(call memory_clock_report,$*,slow,$(call corner_libs,slow),$(call results_dir,$*),$(call reports_dir,$*),$(call flow_sdc,$*))
	$(call memory_clock_report,$*,fast,$(call corner_libs,fast),$(call results_dir,$*),$(call reports_dir,$*),$(call flow_sdc,$*))

# The report on a copy of the partition with the first memory's clock pin disconnected must fail on that pin.
memory_clock_fault_dir = $(call reports_dir,fdeq_subfilter)/memory_clock_fault
memory_clock_spefs = $(wildcard $(call results_dir,fdeq_subfilter)/$(MEMORY_CLOCK_STAGE)_*.spef)

.PHONY: memory-clock-report-fault
memory-clock-report-fault: $(PLATFORM_STAMP) $(BUILD)/fdeq_subfilter/flow.sdc
	rm -rf $(memory_clock_fault_dir)
	mkdir -p $(memory_clock_fault_dir)
	$(if $(memory_clock_spefs),cp $(memory_clock_spefs) $(memory_clock_fault_dir)/)
	CHECK_ODB=$(call results_dir,fdeq_subfilter)/$(MEMORY_CLOCK_STAGE).odb \
	FAULT_ODB=$(memory_clock_fault_dir)/$(MEMORY_CLOCK_STAGE).odb \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/memory_clock_disconnect.tcl
	$(call memory_clock_report,fdeq_subfilter,slow,$(call corner_libs,slow),$(memory_clock_fault_dir),$(memory_clock_fault_dir),$(call flow_sdc,fdeq_subfilter)) \
	    > /dev/null && status=0 || status=$$?; \
	test $$status -ne 0 && grep 'FLW-0941.*has no connected clock pin' $(memory_clock_fault_dir)/memory_clock_slow.log \
	    && test ! -f $(memory_clock_fault_dir)/memory_clock_slow.txt \
	    || { echo "the report did not fail on the disconnected memory clock pin" >&2; exit 1; }

# partition views
# LEF and a Liberty view for each corner, each written in a session of its own from the final layout, so
# that no view takes another corner's delays.
views_dir = $(BUILD)/$(1)/views

.PHONY: views $(addprefix views-,$(DESIGNS))
views: views-$(DESIGN)

$(addprefix views-,$(DESIGNS)): views-%: $(PLATFORM_STAMP) constraints/%$(FLOW_GRADE).func.views.sdc
	test -f $(call results_dir,$*)/6_final.odb || { echo "run make final-$* first" >&2; exit 1; }
	mkdir -p $(call views_dir,$*)
	for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$(case $$corner in slow) echo '$(call corner_libs,slow)';; \
	        typical) echo '$(call corner_libs,typical)';; fast) echo '$(call corner_libs,fast)';; esac)" \
	    VIEW_ODB=$(call results_dir,$*)/6_final.odb VIEW_SDC=constraints/$*$(FLOW_GRADE).func.views.sdc \
	    VIEW_DIR=$(call views_dir,$*) VIEW_NAME=$* LAYER_PARASITICS_FILE=flow/asap7_rc.tcl \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/write_views.tcl \
	        2>&1 | tee $(call views_dir,$*)/$$corner.log; \
	done

# interface views
# Each level's abstract with its first line, the router's comment, replaced by one of the project's, so that
# the views of two layouts with the same pins, outline, supply pins and blocked layers are equal byte for byte.
# views/ holds release 1.3's, made by this rule from that release's abstracts, and sign-off compares the views
# of the new layouts with them. INTERFACE_ABSTRACT gives the abstract of a level, with % for its name.
INTERFACE_LEVELS = fdeq_subfilter fdeq_slice
INTERFACE_ABSTRACT ?= $(BUILD)/%/views/%.lef
INTERFACE_DIR ?= $(BUILD)/interface

.PHONY: interface-views $(addprefix interface-view-,$(INTERFACE_LEVELS))
interface-views: $(addprefix interface-view-,$(INTERFACE_LEVELS))

$(addprefix interface-view-,$(INTERFACE_LEVELS)): interface-view-%:
	test -f $(subst %,$*,$(INTERFACE_ABSTRACT)) || \
	    { echo "$(subst %,$*,$(INTERFACE_ABSTRACT)) is missing: run make views-$* first" >&2; exit 1; }
	head -1 $(subst %,$*,$(INTERFACE_ABSTRACT)) | grep -q '^#' || \
	    { echo "$(subst %,$*,$(INTERFACE_ABSTRACT)) does not begin with a comment line" >&2; exit 1; }
	awk 'NR > 1 && /#/ { found = 1 } END { exit found }' $(subst %,$*,$(INTERFACE_ABSTRACT)) || \
	    { echo "$(subst %,$*,$(INTERFACE_ABSTRACT)) has a comment after its first line" >&2; exit 1; }
	mkdir -p $(INTERFACE_DIR)
	{ echo "# interface view of $*, written by make interface-views from the routed layout"; \
	  tail -n +2 $(subst %,$*,$(INTERFACE_ABSTRACT)); } > $(INTERFACE_DIR)/$*.lef

# floorplan check
.PHONY: check-floorplan $(addprefix check-floorplan-,$(DESIGNS))
check-floorplan: check-floorplan-$(DESIGN)

$(addprefix check-floorplan-,$(DESIGNS)): check-floorplan-%:
	CHECK_ODB=$(call results_dir,$*)/3_place.odb CHECK_FLOORPLAN_ODB=$(call results_dir,$*)/2_floorplan.odb \
	CONFIG=$(CURDIR)/flow/$*/config.mk $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/floorplan_check.tcl

# constraints, macros and supplies of the placed layout
.PHONY: check-setup $(addprefix check-setup-,$(DESIGNS))
check-setup: check-setup-$(DESIGN)

$(addprefix check-setup-,$(DESIGNS)): check-setup-%: $(PLATFORM_STAMP) $(BUILD)/%/flow.sdc
	CHECK_ODB=$(call results_dir,$*)/3_place.odb CHECK_LIBS="$(call corner_libs,slow)" \
	CHECK_SDCS="$(call flow_sdc,$*) constraints/$*.func.sdc constraints/$*$(FLOW_GRADE).func.sdc constraints/$*.shift.sdc" \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/setup_check.tcl

# clock cells and SLVT share, on the latest database of a design
latest_odb = $(lastword $(wildcard $(addprefix $(call results_dir,$(1))/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))

.PHONY: $(addprefix check-clock-cells-,$(DESIGNS)) $(addprefix check-slvt-,$(DESIGNS))
$(addprefix check-clock-cells-,$(DESIGNS)): check-clock-cells-%: $(PLATFORM_STAMP) $(BUILD)/%/flow.sdc
	test -n "$(call latest_odb,$*)" || { echo "$* has no placed database" >&2; exit 1; }
	CHECK_ODB=$(call latest_odb,$*) CHECK_LIBS="$(call corner_libs,slow)" CHECK_SDC=$(call flow_sdc,$*) \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/clock_cells.tcl

# The same check on the database that the clock-tree step left, where a clock cell is first placed, so that a
# forbidden cell fails there even where a later stage replaces it. CLOCK_CELLS_CTS_ODB names another database.
cts_odb = $(or $(CLOCK_CELLS_CTS_ODB),$(call results_dir,$(1))/4_cts.odb)

.PHONY: $(addprefix check-clock-cells-cts-,$(DESIGNS))
$(addprefix check-clock-cells-cts-,$(DESIGNS)): check-clock-cells-cts-%: $(PLATFORM_STAMP) $(BUILD)/%/flow.sdc
	test -f $(call cts_odb,$*) || { echo "$* has no database from the clock-tree step: run make cts-$* first" >&2; exit 1; }
	CHECK_ODB=$(call cts_odb,$*) CHECK_LIBS="$(call corner_libs,slow)" CHECK_SDC=$(call flow_sdc,$*) \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/clock_cells.tcl

$(addprefix check-slvt-,$(DESIGNS)): check-slvt-%:
	test -n "$(call latest_odb,$*)" || { echo "$* has no placed database" >&2; exit 1; }
	CHECK_ODB=$(call latest_odb,$*) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/slvt_share.tcl

# early sign-off
# Constraints and taps before routing, each level on its placed DEF. Sign-off reads every view under the build
# folder that the DEF lies in, so that the top sees the partition's LEF and Liberty of the same build and judges
# the paths into and out of it. EARLY_SDC_FUNC names another func constraints file for the top, such as a
# damaged copy, in a copy of its sign-off configuration.
.PHONY: early-fdeq_subfilter early-fdeq_slice
early-fdeq_subfilter:
	test -f $(BUILD)/fdeq_subfilter/results/asap7/fdeq_subfilter/$(FLOW_VARIANT)/3_place.def || \
	    { echo "run make place-fdeq_subfilter first" >&2; exit 1; }
	signoff run signoff/fdeq_subfilter.toml -D build=$(BUILD) \
	    --early $(BUILD)/fdeq_subfilter/results/asap7/fdeq_subfilter/$(FLOW_VARIANT)/3_place.def

early_top_toml = $(if $(EARLY_SDC_FUNC),$(BUILD)/early/fdeq_slice.toml,signoff/fdeq_slice.toml)

early-fdeq_slice:
	test -f $(BUILD)/fdeq_slice/results/asap7/fdeq_slice/$(FLOW_VARIANT)/3_place.def || \
	    { echo "run make place-fdeq_slice first" >&2; exit 1; }
	for file in $(addprefix $(BUILD)/fdeq_subfilter/views/fdeq_subfilter,.lef _slow.lib _typical.lib _fast.lib); do \
	    test -f $$file || { echo "$$file is missing: run make views-fdeq_subfilter first" >&2; exit 1; }; \
	done
	$(if $(EARLY_SDC_FUNC),mkdir -p $(BUILD)/early && \
	    sed 's|"constraints/fdeq_slice.func.sdc"|"$(abspath $(EARLY_SDC_FUNC))"|' signoff/fdeq_slice.toml > $(early_top_toml) && \
	    ! cmp -s signoff/fdeq_slice.toml $(early_top_toml))
	signoff run $(early_top_toml) -D build=$(BUILD) \
	    --early $(BUILD)/fdeq_slice/results/asap7/fdeq_slice/$(FLOW_VARIANT)/3_place.def

# The top's early run on a copy of its func constraints without the output delays of the scan outputs that the
# partitions drive, a boundary path that the run judges only with the partition's views, must fail there.
.PHONY: early-fault-fdeq_slice
early-fault-fdeq_slice:
	mkdir -p $(BUILD)/early
	grep -v '^set_output_delay .*$$scan_out_core' constraints/fdeq_slice.func.sdc > $(BUILD)/early/no_scan_out_delay.sdc
	! cmp -s constraints/fdeq_slice.func.sdc $(BUILD)/early/no_scan_out_delay.sdc
	$(MAKE) --no-print-directory early-fdeq_slice EARLY_SDC_FUNC=$(BUILD)/early/no_scan_out_delay.sdc \
	    > $(BUILD)/early/fault.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(PASS|FAIL) |fail ' $(BUILD)/early/fault.log || true; \
	if [ $$status -ne 0 ] && grep -q 'fail output_delay/func: .*scan_out' $(BUILD)/early/fault.log; then \
	    echo "EARLY FAULT PASS: the early run failed the scan outputs without an output delay"; \
	else \
	    echo "EARLY FAULT FAIL: the early run did not fail the scan outputs without an output delay (status $$status)"; exit 1; \
	fi

# ci
# The partition through placement in its own build folder, held to its constraints, macros, supplies,
# floorplan and scan targets. make ci-equiv then proves the placed netlist equal to the RTL.
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) synth-fdeq_subfilter floorplan-fdeq_subfilter place-fdeq_subfilter
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) check-setup-fdeq_subfilter check-floorplan-fdeq_subfilter \
	    check-clock-cells-fdeq_subfilter check-slvt-fdeq_subfilter

# timing views need constraints without the driving cell that names the slow library, and with scan_en
# free as in the flow, so that the view keeps its scan arcs
constraints/%.views.sdc: constraints/%.sdc
	{ echo "# generated from $*.sdc by make without its set_driving_cell lines and without holding scan_en low"; \
	  grep -v '^set_driving_cell' $< | $(without_scan_en_case) | cat -s; } > $@

.PHONY: views-sdc
views-sdc: $(foreach design,$(DESIGNS),constraints/$(design)$(FLOW_GRADE).func.views.sdc constraints/$(design).shift.views.sdc)

# worst setup paths by class
# The partition at a stage (CLASS_STAGE) under the flow's constraints at the slow corner, as the layout was
# closed, with the worst path of each class among at most CLASS_PATHS endpoints a query.
CLASS_STAGE ?= 6_final
CLASS_PATHS ?= 100

.PHONY: $(addprefix path-classes-,$(DESIGNS))
$(addprefix path-classes-,$(DESIGNS)): path-classes-%: $(PLATFORM_STAMP) $(BUILD)/%/flow.sdc
	test -f $(call results_dir,$*)/$(CLASS_STAGE).odb || { echo "no $(CLASS_STAGE).odb for $*" >&2; exit 1; }
	STAGE=$(CLASS_STAGE) CORNER_NAME=slow CORNER_LIBS="$(call corner_libs,slow)" RESULTS_DIR=$(call results_dir,$*) \
	FLOW_SDC_FILE=$(call flow_sdc,$*) LAYER_PARASITICS_FILE=flow/asap7_rc.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	CLASS_LEVEL=partition CLASS_DELAY=max CLASS_PATHS=$(CLASS_PATHS) CLASS_REPORT=$(call reports_dir,$*)/$(CLASS_STAGE)_classes.txt \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/path_classes.tcl \
	    2>&1 | tee $(call reports_dir,$*)/$(CLASS_STAGE)_classes.log
