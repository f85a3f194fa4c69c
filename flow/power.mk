# Include after Makefile.flow.mk and checks/checks.mk, whose library, stage-folder and cell-model macros this uses.

# power by class
# Sign-off's power of one level's run, split into the memories' clock pins, their access and leakage, the limits'
# allowance for each memory, the clock tree, flip-flops, hold buffers, other logic and leakage. A top's run adds
# the partition's own run, which its inputs name. The classes must add up to the run's power_mw within 0.5%.
POWER_RUN ?= $(BUILD)/signoff/fdeq_slice
POWER_CONFIG ?=

.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(BUILD)/power_breakdown
	flow/power_breakdown.py $(POWER_RUN) $(if $(POWER_CONFIG),--config $(POWER_CONFIG)) \
	    | tee $(BUILD)/power_breakdown/$(notdir $(POWER_RUN)).txt

# power of a window of a bench run
# The routed top with the four partition netlists runs the testbench, and the window is written to a VCD. Each
# partition instance and the top are then measured on their own layouts with the TT parasitics of their sign-off
# runs and the period of the grade, and the top adds the limits' allowance for each memory, as sign-off does.
# WINDOW_TEST and WINDOW_PLUSARGS choose the bench run, WINDOW_FROM_NS and WINDOW_TO_NS the window.
# make window-map prints the stream's and the APB's changes of a run, to choose windows by.
WINDOW_GRADE ?= fdeq_slice
WINDOW_TEST ?= workload
WINDOW_PLUSARGS ?=
WINDOW_FROM_NS ?=
WINDOW_TO_NS ?=
WINDOW_NAME ?= $(WINDOW_TEST)_$(WINDOW_FROM_NS)_$(WINDOW_TO_NS)
WINDOW_RUN ?= $(BUILD)/signoff/$(WINDOW_GRADE)
WINDOW_PARTITION_RUN ?= $(BUILD)/signoff/$(call partition_of,$(WINDOW_GRADE))
WINDOW_TOP_RESULTS ?= $(call results_dir,fdeq_slice)
WINDOW_PARTITION_RESULTS ?= $(call results_dir,fdeq_subfilter)
WINDOW_SOURCE ?= .
WINDOW_DIR ?= $(BUILD)/window
WINDOW_SDC ?= constraints/$(WINDOW_GRADE).func.sdc

window_period_ns = $(shell awk '$$1 == "set" && $$2 == "clk_period" { print $$3 / 1000 }' $(WINDOW_SDC))
window_memory_mw = $(shell sed -n 's/^macro_mw\.fakeram_256x64 *= *\([0-9.]*\)$$/\1/p' signoff/$(WINDOW_GRADE).limits.toml)
window_out = $(WINDOW_DIR)/$(WINDOW_GRADE)/$(WINDOW_NAME)
window_sim = $(WINDOW_DIR)/sim/obj/Vwindow_trace
window_scope = window_trace/bench/dut
window_partitions = u_sf_xx u_sf_xy u_sf_yx u_sf_yy
window_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef
window_netlists = $(WINDOW_PARTITION_RESULTS)/6_final.v $(WINDOW_TOP_RESULTS)/6_final.v
window_bench = $(WINDOW_SOURCE)/model/fdeq_model_pkg.sv $(WINDOW_SOURCE)/tb/fdeq_slice_tb.sv

# The memories and the partition's view time their outputs from the clock, and the power engine carries activity
# past such an arc only in a cell with a register group, which neither has. The copies here make those arcs
# combinational, so that the VCD's activity reaches the logic that their outputs drive, which would otherwise
# count as idle.
window_macro_libs = $(WINDOW_DIR)/lib/fakeram_256x64.lib $(WINDOW_DIR)/lib/fdeq_subfilter_typical.lib
window_libs = $(filter-out %/fakeram_256x64.lib,$(call corner_libs,typical)) $(WINDOW_DIR)/lib/fakeram_256x64.lib

$(WINDOW_DIR)/lib/fakeram_256x64.lib: $(LIB_FOLDER)/fakeram_256x64.lib
$(WINDOW_DIR)/lib/fdeq_subfilter_typical.lib: $(BUILD)/fdeq_subfilter/views/fdeq_subfilter_typical.lib
$(window_macro_libs):
	mkdir -p $(@D)
	sed 's/timing_type *: *rising_edge *;/timing_type : combinational;/' $< > $@
	grep -q 'timing_type : combinational;' $@

# Every signal of the slice is traced, the cells' pins included, so the names that begin with an underscore too.
# flow/window_trace.vlt keeps the bench out of the trace.
$(window_sim): $(CELL_MODELS) $(window_netlists) $(window_bench) $(sim_models) flow/window_trace.sv flow/window_trace.vlt
	rm -rf $(WINDOW_DIR)/sim
	mkdir -p $(WINDOW_DIR)/sim
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
	    --x-initial unique --x-assign unique --trace --trace-underscore --top-module window_trace \
	    -Mdir $(WINDOW_DIR)/sim/obj $(CELL_MODELS) $(sim_models) $(window_netlists) $(window_bench) flow/window_trace.vlt \
	    flow/window_trace.sv > $(WINDOW_DIR)/sim/build.log 2>&1 || { tail -20 $(WINDOW_DIR)/sim/build.log; exit 1; }

.PHONY: window-map window-power
window-map: $(window_sim)
	mkdir -p $(WINDOW_DIR)/$(WINDOW_GRADE)
	$(window_sim) +verilator+rand+reset+2 +test=$(WINDOW_TEST) $(WINDOW_PLUSARGS) +period_ns=$(window_period_ns) \
	    +window_map > $(WINDOW_DIR)/$(WINDOW_GRADE)/map_$(WINDOW_TEST).log 2>&1
	grep -E '^(MAP|FIGURE|INFO|BENCH)' $(WINDOW_DIR)/$(WINDOW_GRADE)/map_$(WINDOW_TEST).log
	grep -qx 'BENCH PASS' $(WINDOW_DIR)/$(WINDOW_GRADE)/map_$(WINDOW_TEST).log

window-power: $(window_sim) $(window_macro_libs)
	test -n "$(WINDOW_FROM_NS)" && test -n "$(WINDOW_TO_NS)" || { echo "give WINDOW_FROM_NS and WINDOW_TO_NS" >&2; exit 1; }
	test -n "$(window_period_ns)" || { echo "no clk period in $(WINDOW_SDC)" >&2; exit 1; }
	test -n "$(window_memory_mw)" || { echo "no memory allowance in signoff/$(WINDOW_GRADE).limits.toml" >&2; exit 1; }
	rm -rf $(window_out)
	mkdir -p $(window_out)
	$(window_sim) +verilator+rand+reset+2 +test=$(WINDOW_TEST) $(WINDOW_PLUSARGS) +period_ns=$(window_period_ns) \
	    +window_from_ns=$(WINDOW_FROM_NS) +window_to_ns=$(WINDOW_TO_NS) +window_vcd=$(window_out)/window.vcd \
	    > $(window_out)/sim.log 2>&1 || true
	grep -E '^(WINDOW|BENCH FAIL)' $(window_out)/sim.log || { tail -5 $(window_out)/sim.log; exit 1; }
	! grep -qE '^(WINDOW FAIL|BENCH FAIL)' $(window_out)/sim.log
	WINDOW_LEFS="$(window_lefs)" WINDOW_LIBS="$(window_libs)" \
	WINDOW_DEF=$(WINDOW_PARTITION_RESULTS)/6_final.def WINDOW_SPEF=$(WINDOW_PARTITION_RUN)/parasitics/TT.spef \
	WINDOW_VCD=$(window_out)/window.vcd WINDOW_SCOPES="$(addprefix $(window_scope)/,$(window_partitions))" \
	WINDOW_PERIOD_NS=$(window_period_ns) WINDOW_MEMORY=fakeram_256x64 WINDOW_RESULT=$(window_out)/partitions.txt \
	openroad -no_init -no_splash -threads 1 -exit flow/window_power.tcl 2>&1 | grep -v STA-1212 \
	    | tee $(window_out)/partitions.log
	WINDOW_LEFS="$(window_lefs) $(BUILD)/fdeq_subfilter/views/fdeq_subfilter.lef" \
	WINDOW_LIBS="$(window_libs) $(WINDOW_DIR)/lib/fdeq_subfilter_typical.lib" \
	WINDOW_DEF=$(WINDOW_TOP_RESULTS)/6_final.def WINDOW_SPEF=$(WINDOW_RUN)/parasitics/TT.spef \
	WINDOW_VCD=$(window_out)/window.vcd WINDOW_SCOPES=$(window_scope) WINDOW_PERIOD_NS=$(window_period_ns) \
	WINDOW_MEMORY=fakeram_256x64 WINDOW_MEMORY_MW=$(window_memory_mw) WINDOW_BLOCKS=fdeq_subfilter \
	WINDOW_BLOCK_RESULTS=$(window_out)/partitions.txt WINDOW_RESULT=$(window_out)/top.txt \
	openroad -no_init -no_splash -threads 1 -exit flow/window_power.tcl 2>&1 | grep -v STA-1212 | tee $(window_out)/top.log
	grep -q '^FIGURE window_power_mw' $(window_out)/top.log
	rm -f $(window_out)/window.vcd
