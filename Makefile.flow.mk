SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

THREADS ?= 8
DESIGNS := fdeq_subfilter
DESIGN ?= fdeq_subfilter
FLOW_VARIANT ?= base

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
# flow/asap7_rc.tcl is committed; this rule writes it again from the kit's files.
.PHONY: rc
rc:
	flow/derive_rc.py $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/rcx_patterns.rules > flow/asap7_rc.tcl

# libraries for synthesis
# Slow corner, RVT first, since the first file sets the units and RVT gives the flops. The macro comes last.
LIB_FOLDER = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_FOLDER)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                  $(LIB_FOLDER)/fakeram_256x64.lib
SYNTH_DONT_USE = $(shell sed -n 's/^export DONT_USE_CELLS *+\{0,1\}= *//p' $(PLATFORM_DIR)/config.mk) \
                 DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# sources
fdeq_subfilter_SOURCES = rtl/fdeq_pkg.sv rtl/fdeq_clock_gate.sv rtl/fdeq_sram_256x64.sv \
                         rtl/fdeq_sf_banks.sv rtl/fdeq_sf_filter.sv rtl/fdeq_sf_update.sv \
                         rtl/fdeq_sf_tap_access.sv rtl/fdeq_subfilter.sv

# stage folders
synth_dir = build/$(1)/synth
results_dir = $(CURDIR)/build/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)
reports_dir = $(CURDIR)/build/$(1)/reports/asap7/$(1)/$(FLOW_VARIANT)

# the stock flow, from the netlist of synthesis on
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
       PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) \
       OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(shell command -v yosys) PROJECT_ROOT=$(CURDIR) \
       -o $(call results_dir,$(1))/1_2_yosys.v -o $(call results_dir,$(1))/1_2_yosys.sdc

# synthesis
.PHONY: synth $(addprefix synth-,$(DESIGNS))
synth: synth-$(DESIGN)

$(addprefix synth-,$(DESIGNS)): synth-%: $(PLATFORM_STAMP)
	$(call run_synthesis,$*,$($*_SOURCES),constraints/$*.func.sdc,$(call synth_dir,$*)/$*.v,$(call synth_dir,$*))
	mkdir -p $(call results_dir,$*)
	cp $(call synth_dir,$*)/$*.v $(call results_dir,$*)/1_2_yosys.v
	cp constraints/$*.func.sdc $(call results_dir,$*)/1_2_yosys.sdc
	flow/count_cells.py $(call synth_dir,$*)/$*.v $(LIB_FOLDER) | tee $(call synth_dir,$*)/cell_count.txt

# floorplan and placement
.PHONY: floorplan place $(addprefix floorplan-,$(DESIGNS)) $(addprefix place-,$(DESIGNS))
floorplan: floorplan-$(DESIGN)
place: place-$(DESIGN)

$(addprefix floorplan-,$(DESIGNS)): floorplan-%: $(PLATFORM_STAMP)
	test -f $(call results_dir,$*)/1_2_yosys.v || { echo "run make synth-$* first" >&2; exit 1; }
	$(call ORFS,$*) floorplan
	STAGE_ODB=$(call results_dir,$*)/2_floorplan.odb STAGE_DEF=$(call results_dir,$*)/2_floorplan.def \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/write_def.tcl

$(addprefix place-,$(DESIGNS)): place-%: floorplan-%
	$(call ORFS,$*) place
	STAGE_ODB=$(call results_dir,$*)/3_place.odb STAGE_DEF=$(call results_dir,$*)/3_place.def \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/write_def.tcl
	STAGE=3_place DESIGN_NAME=$* PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(call results_dir,$*) \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) \
	    flow/scripts/report_stage.tcl 2>&1 | tee $(call reports_dir,$*)/3_place_timing.log

# floorplan check
.PHONY: check-floorplan $(addprefix check-floorplan-,$(DESIGNS))
check-floorplan: check-floorplan-$(DESIGN)

$(addprefix check-floorplan-,$(DESIGNS)): check-floorplan-%:
	CHECK_ODB=$(call results_dir,$*)/3_place.odb CHECK_FLOORPLAN_ODB=$(call results_dir,$*)/2_floorplan.odb \
	CONFIG=$(CURDIR)/flow/$*/config.mk $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/floorplan_check.tcl

# timing views need constraints without the driving cell that names the slow library
constraints/%.views.sdc: constraints/%.sdc
	{ echo "# generated from $*.sdc by make without its set_driving_cell lines"; grep -v '^set_driving_cell' $<; } > $@

.PHONY: views-sdc
views-sdc: $(foreach design,$(DESIGNS),constraints/$(design).func.views.sdc constraints/$(design).shift.views.sdc)
