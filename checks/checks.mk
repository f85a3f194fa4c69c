# Include after Makefile.flow.mk and flow/fdeq_slice.mk, whose library, source and stage-folder macros this uses.
CHECKS_DIR = $(BUILD)/checks
CHECK_THREADS = 4

include tools/sim.mk

checked_partition = $(call results_dir,fdeq_subfilter)
checked_top = $(call results_dir,fdeq_slice)
slice_rtl = $(fdeq_subfilter_SOURCES) $(filter-out $(fdeq_subfilter_SOURCES),$(fdeq_slice_SOURCES))
sim_models = model/fakeram_256x64.v model/asap7_icg.v

# cell models
# Functional models of every cell of the slow libraries, written from their Liberty. The clock gate has no
# function there and comes from model/asap7_icg.v.
CELL_MODELS = $(CHECKS_DIR)/cells.v

$(CELL_MODELS): $(PLATFORM_STAMP)
	mkdir -p $(@D)
	yosys -q -l $(CHECKS_DIR)/cells.log -p '$(foreach lib,$(filter-out %fakeram_256x64.lib,$(call corner_libs,slow)),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# scan shift
# Every chain of a netlist is shifted with scan_en high at 10 ns. Each chain must return the stream after
# exactly its length, and the lengths must add up to all flip-flops of the netlist but the free spares, scan or
# not, so that a flop off the chains fails. checks/scan_count.tcl counts them, and tells a used spare from a
# free one in the netlist itself, so that one count serves the released top and the top after a metal-only ECO.
SCAN_PARTITION_NETLIST ?= $(checked_partition)/6_final.v
SCAN_TOP_NETLIST ?= $(checked_top)/6_final.v
SCAN_VERILATOR = verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
                 --x-initial unique --x-assign unique --top-module scan_shift_tb

# $(1) folder, $(2) defines, $(3) netlists, $(4) netlists counted, each as often as it is instantiated
define scan_shift
	rm -rf $(1)
	mkdir -p $(1)
	tclsh checks/scan_count.tcl $(4) > $(1)/count.log
	cat $(1)/count.log
	grep -qxE '[0-9]+' <(tail -1 $(1)/count.log)
	$(SCAN_VERILATOR) $(2) -Mdir $(1)/obj $(CELL_MODELS) $(sim_models) $(3) checks/scan_shift_tb.sv \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	$(1)/obj/Vscan_shift_tb +verilator+rand+reset+2 +scan_flops=$$(tail -1 $(1)/count.log) 2>&1 | tee $(1)/run.log
	grep -qx 'SCAN PASS' $(1)/run.log
endef

# chains 0 to 7 run through the partition netlist, once in each of the four instances
# $(1) folder, $(2) top netlist
define scan_shift_top
	test -f $(SCAN_PARTITION_NETLIST) || { echo "no partition netlist $(SCAN_PARTITION_NETLIST)" >&2; exit 1; }
	test -f $(2) || { echo "no top netlist $(2)" >&2; exit 1; }
	$(call scan_shift,$(1),+define+SCAN_DUT=fdeq_slice +define+SCAN_CHAINS=10 +define+SCAN_TOP_LEVEL,$\
	    $(SCAN_PARTITION_NETLIST) $(2),$(2) $(foreach copy,xx xy yx yy,$(SCAN_PARTITION_NETLIST)))
endef

.PHONY: check-scan check-scan-fdeq_subfilter check-scan-fdeq_slice check-scan-fdeq_slice-eco
check-scan: check-scan-fdeq_subfilter check-scan-fdeq_slice

check-scan-fdeq_subfilter: $(CELL_MODELS)
	test -f $(SCAN_PARTITION_NETLIST) || { echo "no partition netlist $(SCAN_PARTITION_NETLIST)" >&2; exit 1; }
	$(call scan_shift,$(CHECKS_DIR)/scan_fdeq_subfilter,+define+SCAN_DUT=fdeq_subfilter +define+SCAN_CHAINS=2,$\
	    $(SCAN_PARTITION_NETLIST),$(SCAN_PARTITION_NETLIST))

check-scan-fdeq_slice: $(CELL_MODELS)
	$(call scan_shift_top,$(CHECKS_DIR)/scan_fdeq_slice,$(SCAN_TOP_NETLIST))

# the top after the ECO, whose chain 8 must be longer than the released top's by the flops that the ECO adds,
# with every other chain as long as before
ECO_VARIANT ?= $(ECO_NAME)
checked_eco_top = $(CURDIR)/$(BUILD)/fdeq_slice/results/asap7/fdeq_slice/$(ECO_VARIANT)
SCAN_ECO_NETLIST ?= $(checked_eco_top)/6_final.v
SCAN_ECO_CHAIN ?= 8
SCAN_ECO_FLOPS ?= 2

check-scan-fdeq_slice-eco: check-scan-fdeq_slice
	$(call scan_shift_top,$(CHECKS_DIR)/scan_fdeq_slice_eco,$(SCAN_ECO_NETLIST))
	for chain in $$(seq 0 9); do \
	    before=$$(sed -n "s/^chain $$chain: \([0-9]*\) flops$$/\1/p" $(CHECKS_DIR)/scan_fdeq_slice/run.log); \
	    after=$$(sed -n "s/^chain $$chain: \([0-9]*\) flops$$/\1/p" $(CHECKS_DIR)/scan_fdeq_slice_eco/run.log); \
	    added=$$([ $$chain -eq $(SCAN_ECO_CHAIN) ] && echo $(SCAN_ECO_FLOPS) || echo 0); \
	    echo "chain $$chain: $${before:-none} before the ECO, $${after:-none} after, $$added expected added"; \
	    test -n "$$before" && test -n "$$after" && test $$after -eq $$(( before + added )) || exit 1; \
	done

# a netlist of the placed top, for the scan and reset checks before the top is routed
.PHONY: placed-netlist-fdeq_slice
placed-netlist-fdeq_slice:
	mkdir -p $(CHECKS_DIR)
	NETLIST_ODB=$(checked_top)/3_place.odb NETLIST_DROP_PORTS="" NETLIST_FILE=$(CURDIR)/$(CHECKS_DIR)/fdeq_slice_placed.v \
	$(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/write_netlist.tcl

# reset from an unknown state
# Both resets at their minimum lengths, then no control output may be unknown, and the data outputs are 0.
# RESET_RTL names another folder for a changed copy of the RTL.
RESET_RTL ?= rtl
RESET_PARTITION_NETLIST ?= $(checked_partition)/6_final.v

# $(1) folder, $(2) files, $(3) top, $(4) more options
define reset_simulation
	mkdir -p $(1)
	printf '%s\n' $(2) > $(1)/files.f
	$(call run_simulation,$(1)/files.f,$(3),$(1)/run.log,$(4))
	grep -q 'RESET PASS' $(1)/run.log
endef

.PHONY: check-reset check-reset-rtl check-reset-fdeq_subfilter
check-reset: check-reset-rtl check-reset-fdeq_subfilter

check-reset-rtl:
	$(call reset_simulation,$(CHECKS_DIR)/reset_rtl,$(patsubst rtl/%,$(RESET_RTL)/%,$(slice_rtl)) $(sim_models) \
	    checks/reset_xcheck_tb.sv,reset_xcheck_tb,)

check-reset-fdeq_subfilter: $(CELL_MODELS)
	test -f $(RESET_PARTITION_NETLIST) || { echo "no partition netlist $(RESET_PARTITION_NETLIST)" >&2; exit 1; }
	$(call reset_simulation,$(CHECKS_DIR)/reset_fdeq_subfilter,$(CELL_MODELS) $(sim_models) $(RESET_PARTITION_NETLIST) \
	    checks/reset_xcheck_partition_tb.sv,reset_xcheck_partition_tb,$(SIM_NETLIST_OPTIONS))

# error to tap latency
# One error word in the RTL of the top, timed to the write of its updated tap into a bank of sub-filter xx.
# The count is in core cycles and holds at either grade's period. LATENCY_RTL names another folder for a
# changed copy of the RTL.
LATENCY_LIMIT ?= 8
LATENCY_RTL ?= rtl

.PHONY: check-latency
check-latency:
	mkdir -p $(CHECKS_DIR)/latency
	printf '%s\n' $(patsubst rtl/%,$(LATENCY_RTL)/%,$(slice_rtl)) $(sim_models) checks/latency_tb.sv \
	    > $(CHECKS_DIR)/latency/files.f
	$(call run_simulation,$(CHECKS_DIR)/latency/files.f,latency_tb,$(CHECKS_DIR)/latency/run.log,+limit=$(LATENCY_LIMIT))
	grep -q 'LATENCY PASS' $(CHECKS_DIR)/latency/run.log

# drain trials
# tests/fdeq_drain_tb.sv on the RTL of the top at each grade's period: tap accesses and a STATUS read on the one edge
# that serves them after a COPY block ends, complete or interrupted. A period passes when its log ends the bench
# with BENCH PASS after its ten trials and holds no BENCH FAIL; a log that the simulator did not write fails.
# DRAIN_RTL names another folder for a changed copy of the RTL.
DRAIN_RTL ?= rtl
DRAIN_PERIODS = 0.941 0.888 0.833

.PHONY: check-drain
check-drain:
	rm -rf $(CHECKS_DIR)/drain
	mkdir -p $(CHECKS_DIR)/drain
	printf '%s\n' $(patsubst rtl/%,$(DRAIN_RTL)/%,$(slice_rtl)) $(sim_models) tests/fdeq_drain_tb.sv \
	    > $(CHECKS_DIR)/drain/files.f
	-$(call run_simulation,$(CHECKS_DIR)/drain/files.f,fdeq_drain_tb,$(CHECKS_DIR)/drain/run_0.941.log,+period_ns=0.941)
	-$(call run_simulation,$(CHECKS_DIR)/drain/files.f,fdeq_drain_tb,$(CHECKS_DIR)/drain/run_0.888.log,+period_ns=0.888)
	-$(call run_simulation,$(CHECKS_DIR)/drain/files.f,fdeq_drain_tb,$(CHECKS_DIR)/drain/run_0.833.log,+period_ns=0.833)
	@status=0; failed=""; for period in $(DRAIN_PERIODS); do \
	    log=$(CHECKS_DIR)/drain/run_$$period.log; \
	    if [ -f $$log ] && grep -qx 'BENCH PASS' $$log && grep -qx 'INFO 10 trials' $$log && \
	        ! grep -q 'BENCH FAIL' $$log; then \
	        echo "drain trials at $$period ns: pass"; \
	    else \
	        echo "drain trials at $$period ns: fail ($$log)"; status=1; failed="$$failed $$period"; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "DRAIN PASS: 10 trials at each of $(DRAIN_PERIODS) ns"; \
	else echo "DRAIN FAIL: trials failed at$$failed ns"; fi; \
	exit $$status

# layer rc against extraction
# The routed partition, extracted once with the kit's rules, against the flow's estimate from its global routes.
# Every routed layer and the total must lie within the limit, and the goal of 5% is what a fit must reach: a miss
# of it is printed and calls for a new fit and layout, but fails only beyond the limit. The layers do not depend
# on the period and are measured under the constraints that the layout was closed with. The 100 worst paths are
# chosen under each grade's constraints, since the period changes which paths are worst, and the worst figure of
# the grades is held. The layers and the paths each end with a verdict line of their own (RC LAYERS, RC PATHS).
RC_RESULTS ?= $(checked_partition)
RC_LEVEL = fdeq_subfilter
RC_GRADES = $(call grade_names,$(RC_LEVEL))
RC_LAYERS = M1 M2 M3 M4 M5 M6
RC_JUDGED = M2 M3 M4 M5 M6 total paths
RC_LAYER_FILE ?= flow/asap7_rc.tcl
RC_CAPACITANCE_LIMIT ?= 10
RC_CAPACITANCE_GOAL ?= 5
RC_FOLDER = $(CHECKS_DIR)/rc
RC_SDC = constraints/$(RC_LEVEL)$(FLOW_GRADE).func.sdc
RC_LIBS = $(call corner_libs,slow)
RC_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
rc_environment = RC_DIR=$(CURDIR)/$(RC_FOLDER) RC_LAYERS="$(RC_LAYERS)" RC_JUDGED="$(RC_JUDGED)" RC_PATHS=100 \
    RC_CAPACITANCE_LIMIT=$(RC_CAPACITANCE_LIMIT) RC_CAPACITANCE_GOAL=$(RC_CAPACITANCE_GOAL) RC_DELAY_LIMIT=5 \
    LAYER_PARASITICS_FILE=$(RC_LAYER_FILE) RC_ODB=$(RC_RESULTS)/5_route.odb RC_DEF=$(RC_RESULTS)/5_route.def \
    RC_SDC=$(RC_SDC) RC_GRADES="$(RC_GRADES)" RC_LIBS="$(RC_LIBS)" RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
    RC_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef RC_LEFS="$(RC_LEFS)"

# $(1) step, $(2) program, $(3) log, $(4) more settings
rc_step = $(rc_environment) RC_STEP=$(1) $(4) $(2) flow/scripts/correlate_rc.tcl > $(RC_FOLDER)/$(3) 2>&1
rc_timer = $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS)

# $(1) the verdicts that must pass (LAYERS, PATHS)
# The layers' step goes on to the paths whatever its verdict. A step that stops early leaves no verdict line, and
# its verdict fails.
define rc_measure
	test -f $(RC_RESULTS)/5_route.odb || { echo "no routed database in $(RC_RESULTS)" >&2; exit 1; }
	rm -rf $(RC_FOLDER)
	mkdir -p $(RC_FOLDER)
	$(call rc_step,extract,openroad -exit -no_init -threads $(CHECK_THREADS),extract.log) \
	    || { tail -20 $(RC_FOLDER)/extract.log; exit 1; }
	$(call rc_step,layers,$(rc_timer),layers.log) || true
	cat $(RC_FOLDER)/layers.log
	for grade in $(RC_GRADES); do \
	    $(call rc_step,paths,$(rc_timer),paths_$$grade.log,RC_GRADE=$$grade RC_SDC=constraints/$$grade.func.sdc) \
	        || { tail -20 $(RC_FOLDER)/paths_$$grade.log; exit 1; }; \
	    $(call rc_step,estimate,$(rc_timer),estimate_$$grade.log,RC_GRADE=$$grade RC_SDC=constraints/$$grade.func.sdc) \
	        || { tail -20 $(RC_FOLDER)/estimate_$$grade.log; exit 1; }; \
	    grep "^$$grade: " $(RC_FOLDER)/estimate_$$grade.log; \
	done
	$(call rc_step,verdict,tclsh,verdict.log) || true
	cat $(RC_FOLDER)/verdict.log
	for verdict in $(1); do grep -q "^RC $$verdict PASS" $(RC_FOLDER)/layers.log $(RC_FOLDER)/verdict.log || status=1; done; \
	exit $${status:-0}
endef

.PHONY: check-rc
check-rc: $(PLATFORM_STAMP)
	$(call rc_measure,LAYERS PATHS)

# M7 on the routed top
# Only the top routes M7, so its value is judged there, with the partitions as their abstracts. The other
# layers and the paths are printed beside it, since their values are fitted to the partition and judged there.
RC_TOP_RESULTS ?= $(checked_top)
RC_TOP_VIEWS ?= $(partition_views)

.PHONY: check-rc-top
check-rc-top rc-breakdown-top: RC_RESULTS = $(RC_TOP_RESULTS)
check-rc-top: RC_LEVEL = fdeq_slice
check-rc-top: RC_GRADES = fdeq_slice$(FLOW_GRADE)
check-rc-top rc-breakdown-top: RC_LAYERS = M2 M3 M4 M5 M6 M7
check-rc-top: RC_JUDGED = M7
check-rc-top: RC_FOLDER = $(CHECKS_DIR)/rc_top
rc-breakdown-top: RC_SDC = constraints/fdeq_slice$(FLOW_GRADE).func.sdc
check-rc-top rc-breakdown-top: RC_LIBS = $(call corner_libs,slow) $(RC_TOP_VIEWS)/fdeq_subfilter_slow.lib
check-rc-top rc-breakdown-top: RC_LEFS += $(RC_TOP_VIEWS)/fdeq_subfilter.lef
check-rc-top: $(PLATFORM_STAMP)
	test -f $(RC_TOP_VIEWS)/fdeq_subfilter.lef || { echo "no partition views in $(RC_TOP_VIEWS)" >&2; exit 1; }
	$(call rc_measure,LAYERS)

# the top's layers taken apart
# Each layer's error is split into a length part and a part per micron of routed wire, and M7 is also given by net.
.PHONY: rc-breakdown-top
rc-breakdown-top: RC_FOLDER = $(CHECKS_DIR)/rc_breakdown_top
rc-breakdown-top: $(PLATFORM_STAMP)
	test -f $(RC_TOP_VIEWS)/fdeq_subfilter.lef || { echo "no partition views in $(RC_TOP_VIEWS)" >&2; exit 1; }
	test -f $(RC_RESULTS)/5_route.odb || { echo "no routed database in $(RC_RESULTS)" >&2; exit 1; }
	rm -rf $(RC_FOLDER)
	mkdir -p $(RC_FOLDER)
	$(rc_environment) RC_STEP=extract openroad -exit -no_init -threads $(CHECK_THREADS) flow/scripts/rc_layer_breakdown.tcl \
	    > $(RC_FOLDER)/extract.log 2>&1 || { tail -20 $(RC_FOLDER)/extract.log; exit 1; }
	$(rc_environment) RC_STEP=estimate $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/rc_layer_breakdown.tcl \
	    > $(RC_FOLDER)/estimate.log 2>&1 || { tail -20 $(RC_FOLDER)/estimate.log; exit 1; }
	cat $(RC_FOLDER)/breakdown.txt
	grep -q -x 'RC BREAKDOWN DONE' $(RC_FOLDER)/estimate.log

# layer rc figures
# The routed partition's capacitance and lengths by layer, measured as check-rc measures them, which
# make rc fits the layer values to. A run whose correlation fails still gives its figures.
RC_FIGURES = flow/asap7_rc_routed.txt

.PHONY: rc-figures
rc-figures: $(PLATFORM_STAMP)
	$(call rc_measure,)
	{ echo "# generated by make rc-figures (flow/scripts/correlate_rc.tcl) from $(patsubst $(CURDIR)/%,%,$(RC_RESULTS))/5_route"; \
	  echo "# tree $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!$(RC_FIGURES)' || echo ' with uncommitted changes'), $$(date -u +%F)"; \
	  cat $(RC_FOLDER)/routed_figures.txt; } > $(RC_FIGURES)
	cat $(RC_FIGURES)

# stage margins
# The worst setup endpoints of the routed partition, extracted, timed again at every stage before it, at the
# period that the layout was closed at.
MARGIN_RESULTS ?= $(checked_partition)
margin_odb_synthesis = 1_synth
margin_odb_floorplan = 2_floorplan
margin_odb_placement = 3_place
margin_odb_clock_tree = 4_cts
margin_odb_global_route = 5_1_grt
margin_odb_routed = 5_route
margin_environment = MARGIN_DIR=$(CURDIR)/$(CHECKS_DIR)/margins MARGIN_PATHS=100 MARGIN_RESULTS=$(MARGIN_RESULTS) \
    MARGIN_SDC=constraints/fdeq_subfilter$(FLOW_GRADE).func.sdc MARGIN_LIBS="$(call corner_libs,slow)" \
    LAYER_PARASITICS_FILE=flow/asap7_rc.tcl MARGIN_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
    MARGIN_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    MARGIN_LEFS="$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef"

.PHONY: stage-margins
stage-margins: $(PLATFORM_STAMP)
	test -f $(MARGIN_RESULTS)/5_route.odb || { echo "run make route-fdeq_subfilter first" >&2; exit 1; }
	rm -rf $(CHECKS_DIR)/margins
	mkdir -p $(CHECKS_DIR)/margins
	$(margin_environment) STAGE_NAME=extract openroad -exit -no_init -threads $(CHECK_THREADS) flow/scripts/stage_slack.tcl \
	    > $(CHECKS_DIR)/margins/extract.log 2>&1 || { tail -20 $(CHECKS_DIR)/margins/extract.log; exit 1; }
	for stage in routed synthesis floorplan placement clock_tree global_route; do \
	    case $$stage in synthesis) odb=$(margin_odb_synthesis);; floorplan) odb=$(margin_odb_floorplan);; \
	        placement) odb=$(margin_odb_placement);; clock_tree) odb=$(margin_odb_clock_tree);; \
	        global_route) odb=$(margin_odb_global_route);; routed) odb=$(margin_odb_routed);; esac; \
	    $(margin_environment) STAGE_NAME=$$stage MARGIN_ODB=$(MARGIN_RESULTS)/$$odb.odb \
	    $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/stage_slack.tcl \
	        > $(CHECKS_DIR)/margins/$$stage.log 2>&1 || { tail -20 $(CHECKS_DIR)/margins/$$stage.log; exit 1; }; \
	    tail -1 $(CHECKS_DIR)/margins/$$stage.log; \
	done
	$(margin_environment) STAGE_NAME=summary tclsh flow/scripts/stage_slack.tcl | tee $(CHECKS_DIR)/margins/summary.txt

# spare cells
# The groups of a level, their cells, reach, clocks, ties and marks, on the final database or, as in CI, on
# SPARE_STAGE=3_place. A spare is free while its inputs are on its group's tie net, and a group is whole while
# all its cells are free. The pool at the top is counted from the hub (the control unit and the combiner's hub
# registers) and from the east end (the combiner's east registers).
SPARE_STAGE ?= 6_final
spare_groups_fdeq_subfilter = 12
spare_groups_fdeq_slice = 26
spare_clocks_fdeq_subfilter = clk
spare_clocks_fdeq_slice = clk pclk
spare_reach_fdeq_slice = hub=u_ctrl* hub=u_combiner.hub_* east=u_combiner.east_*

# $(1) level, $(2) database, $(3) 1 where spares may be used
spare_check = CHECK_ODB=$(2) SPARE_GROUPS=$(spare_groups_$(1)) SPARE_CLOCKS="$(spare_clocks_$(1))" \
    SPARE_REACH="$(spare_reach_$(1))" SPARE_USED_ALLOWED=$(or $(3),0) \
    $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) checks/spare_check.tcl

.PHONY: check-spares check-spares-fdeq_subfilter check-spares-fdeq_slice check-spares-fdeq_slice-eco check-spares-fault
check-spares: check-spares-fdeq_subfilter check-spares-fdeq_slice

check-spares-fdeq_subfilter check-spares-fdeq_slice: check-spares-%:
	mkdir -p $(CHECKS_DIR)/spares
	$(call spare_check,$*,$(call results_dir,$*)/$(SPARE_STAGE).odb) | tee $(CHECKS_DIR)/spares/$*.log

# the top after the metal-only ECO, whose used spares are held to their connections
SPARE_ECO_ODB ?= $(checked_eco_top)/6_final.odb

check-spares-fdeq_slice-eco:
	test -f $(SPARE_ECO_ODB) || { echo "no database $(SPARE_ECO_ODB)" >&2; exit 1; }
	mkdir -p $(CHECKS_DIR)/spares
	$(call spare_check,fdeq_slice,$(SPARE_ECO_ODB),1) | tee $(CHECKS_DIR)/spares/fdeq_slice_eco.log

# one group taken out of a copy of the top's database, which the check must fail on its count or distance
# SPARE_FAULT_ODB names the damaged copy, and may name the level's own database in a copy of the build.
SPARE_FAULT_LEVEL ?= fdeq_slice
SPARE_FAULT_GROUP ?= 01
spare_fault_dir = $(CHECKS_DIR)/spares/fault
SPARE_FAULT_ODB ?= $(spare_fault_dir)/$(SPARE_STAGE).odb

.PHONY: drop-spare-group
drop-spare-group:
	mkdir -p $(dir $(SPARE_FAULT_ODB))
	CHECK_ODB=$(call results_dir,$(SPARE_FAULT_LEVEL))/$(SPARE_STAGE).odb FAULT_ODB=$(SPARE_FAULT_ODB) \
	FAULT_GROUP=$(SPARE_FAULT_GROUP) $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) checks/spare_drop_group.tcl

# An item counts as caught only where it passes on the level's own database.
check-spares-fault:
	rm -rf $(spare_fault_dir)
	$(MAKE) --no-print-directory drop-spare-group SPARE_FAULT_ODB=$(spare_fault_dir)/$(SPARE_STAGE).odb
	$(call spare_check,$(SPARE_FAULT_LEVEL),$(call results_dir,$(SPARE_FAULT_LEVEL))/$(SPARE_STAGE).odb) \
	    > $(spare_fault_dir)/clean.log || true
	$(call spare_check,$(SPARE_FAULT_LEVEL),$(spare_fault_dir)/$(SPARE_STAGE).odb) > $(spare_fault_dir)/check.log \
	    && status=0 || status=$$?; \
	grep -E '^(PASS|FAIL|SPARE)' $(spare_fault_dir)/check.log; \
	test $$status -ne 0 && tail -1 $(spare_fault_dir)/check.log | grep -qx 'SPARE CHECK FAIL'
	caught=""; \
	for item in group_count distance; do \
	    grep -q "^PASS $$item:" $(spare_fault_dir)/clean.log && grep -q "^FAIL $$item:" $(spare_fault_dir)/check.log \
	        && caught="$$caught $$item"; \
	done; \
	test -n "$$caught" || { echo "no group count or distance item that passed failed without group $(SPARE_FAULT_GROUP)"; exit 1; }; \
	echo "without group $(SPARE_FAULT_GROUP) the check fails on:$$caught"

# one free spare's dont_touch mark cleared in a copy of the top's database, which the check must fail on
SPARE_MARK_CELL ?= spare_g01_nand2_1
spare_mark_dir = $(CHECKS_DIR)/spares/mark_fault

.PHONY: clear-spare-mark check-spares-mark-fault
clear-spare-mark:
	mkdir -p $(spare_mark_dir)
	CHECK_ODB=$(call results_dir,$(SPARE_FAULT_LEVEL))/$(SPARE_STAGE).odb FAULT_ODB=$(spare_mark_dir)/$(SPARE_STAGE).odb \
	FAULT_CELL=$(SPARE_MARK_CELL) $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) checks/spare_clear_mark.tcl

check-spares-mark-fault:
	rm -rf $(spare_mark_dir)
	$(MAKE) --no-print-directory clear-spare-mark
	$(call spare_check,$(SPARE_FAULT_LEVEL),$(call results_dir,$(SPARE_FAULT_LEVEL))/$(SPARE_STAGE).odb) \
	    > $(spare_mark_dir)/clean.log || true
	$(call spare_check,$(SPARE_FAULT_LEVEL),$(spare_mark_dir)/$(SPARE_STAGE).odb) > $(spare_mark_dir)/check.log \
	    && status=0 || status=$$?; \
	grep -E '^(PASS|FAIL|SPARE)' $(spare_mark_dir)/check.log; \
	test $$status -ne 0 && tail -1 $(spare_mark_dir)/check.log | grep -qx 'SPARE CHECK FAIL' \
	    || { echo "SPARE MARK FAULT FAIL: the spare check did not fail without the mark of $(SPARE_MARK_CELL)"; exit 1; }
	grep -q '^PASS dont_touch:' $(spare_mark_dir)/clean.log && grep -q '^FAIL dont_touch:.*$(SPARE_MARK_CELL)' $(spare_mark_dir)/check.log \
	    || { echo "SPARE MARK FAULT FAIL: the dont_touch item did not pass on the level's database and fail on $(SPARE_MARK_CELL) without its mark"; exit 1; }
	echo "SPARE MARK FAULT PASS: without the mark of $(SPARE_MARK_CELL) the check fails on: dont_touch"

# masks changed by a metal-only ECO
# Both GDS files are flattened and compared layer by layer, and every layer with a difference is listed. The
# check fails when a layer outside metal and via changed, by the names of the kit's layer properties.
MASK_OLD_GDS ?= $(base_results)/6_final.gds
MASK_NEW_GDS ?= $(checked_eco_top)/6_final.gds
mask_layers = $(KIT_DIR)/KLayout/asap7.lyp
mask_dir = $(CHECKS_DIR)/masks

# $(1) old GDS, $(2) new GDS, $(3) log
mask_diff = klayout -zz -r checks/mask_diff.py -rd old=$(1) -rd new=$(2) -rd layer_properties=$(mask_layers) \
    -rd threads=$(CHECK_THREADS) > $(3) 2>&1

.PHONY: check-masks check-masks-fault
check-masks:
	test -f $(MASK_OLD_GDS) || { echo "no GDS $(MASK_OLD_GDS)" >&2; exit 1; }
	test -f $(MASK_NEW_GDS) || { echo "no GDS $(MASK_NEW_GDS)" >&2; exit 1; }
	mkdir -p $(mask_dir)
	$(call mask_diff,$(MASK_OLD_GDS),$(MASK_NEW_GDS),$(mask_dir)/masks.log) && status=0 || status=$$?; \
	cat $(mask_dir)/masks.log; test $$status -eq 0 && tail -1 $(mask_dir)/masks.log | grep -q '^MASK CHECK PASS'

# one standard cell moved by one site in a copy of the released top's GDS, which must fail where the GDS
# against itself passes
mask_site_width = $(shell sed -n '/^SITE asap7sc7p5t/,/^END/s/^ *SIZE \([0-9.]*\) BY.*/\1/p' \
                      $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef)

check-masks-fault:
	test -f $(MASK_OLD_GDS) || { echo "no GDS $(MASK_OLD_GDS)" >&2; exit 1; }
	test -n "$(mask_site_width)" || { echo "no site width in the kit's LEF" >&2; exit 1; }
	rm -rf $(mask_dir)/fault
	mkdir -p $(mask_dir)/fault
	klayout -zz -r checks/mask_move_cell.py -rd old=$(MASK_OLD_GDS) -rd moved=$(mask_dir)/fault/moved.gds \
	    -rd site_width=$(mask_site_width)
	$(call mask_diff,$(MASK_OLD_GDS),$(MASK_OLD_GDS),$(mask_dir)/fault/same.log) || { cat $(mask_dir)/fault/same.log; exit 1; }
	tail -1 $(mask_dir)/fault/same.log
	tail -1 $(mask_dir)/fault/same.log | grep -q '^MASK CHECK PASS' \
	    || { echo "MASK FAULT FAIL: the GDS against itself does not pass"; exit 1; }
	$(call mask_diff,$(MASK_OLD_GDS),$(mask_dir)/fault/moved.gds,$(mask_dir)/fault/moved.log) && status=0 || status=$$?; \
	cat $(mask_dir)/fault/moved.log; \
	test $$status -ne 0 && tail -1 $(mask_dir)/fault/moved.log | grep -q '^MASK CHECK FAIL: .* layers outside metal and via changed' \
	    || { echo "MASK FAULT FAIL: one cell moved by $(mask_site_width) um is not found outside metal and via"; exit 1; }
	echo "MASK FAULT PASS: one cell moved by $(mask_site_width) um: the check fails, and passes on the GDS against itself"

# the ECO'd top
# The scan, spare and mask checks above, the reset and latency checks on the patched RTL, and the floorplan
# check on the ECO'd layout, with the spare check's mark item and the mask check each seen to fail on a copy. Flat timing and the summed IR drop take the ECO'd top among their names.
.PHONY: eco-checks check-reset-eco check-latency-eco check-floorplan-fdeq_slice-eco
eco-checks:
	$(MAKE) --no-print-directory -k check-scan-fdeq_slice-eco check-spares-fdeq_slice-eco check-masks check-reset-eco \
	    check-latency-eco check-floorplan-fdeq_slice-eco check-spares-mark-fault check-masks-fault

check-reset-eco:
	$(MAKE) --no-print-directory check-reset-rtl RESET_RTL=$(eco_source)/rtl CHECKS_DIR=$(CHECKS_DIR)/eco

check-latency-eco:
	$(MAKE) --no-print-directory check-latency LATENCY_RTL=$(eco_source)/rtl CHECKS_DIR=$(CHECKS_DIR)/eco

check-floorplan-fdeq_slice-eco:
	test -f $(checked_eco_top)/6_final.odb || { echo "no database $(checked_eco_top)/6_final.odb" >&2; exit 1; }
	CHECK_ODB=$(checked_eco_top)/6_final.odb CONFIG=$(CURDIR)/flow/fdeq_slice/config.mk \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/top_floorplan_check.tcl

# layer rc by stage
# The paths of the last check-rc run under one grade's constraints that miss the path bar, and the worst register
# paths, taken apart stage by stage, estimate against extraction, with each net's global-route and routed length by layer and its vias.
BREAKDOWN_FOLDER = $(CHECKS_DIR)/rc_breakdown
BREAKDOWN_BAR ?= 4
BREAKDOWN_GRADE ?= fdeq_subfilter$(FLOW_GRADE)
breakdown_environment = BREAKDOWN_LIBS="$(RC_LIBS)" BREAKDOWN_ODB=$(RC_RESULTS)/5_route.odb \
    BREAKDOWN_SPEF=$(RC_FOLDER)/extracted.spef LAYER_PARASITICS_FILE=$(RC_LAYER_FILE) \
    BREAKDOWN_SDC=constraints/$(BREAKDOWN_GRADE).func.sdc \
    BREAKDOWN_PATHS=$(BREAKDOWN_FOLDER)/chosen.txt BREAKDOWN_DIR=$(BREAKDOWN_FOLDER)

.PHONY: rc-breakdown
rc-breakdown: $(PLATFORM_STAMP)
	test -f $(RC_FOLDER)/paths_compared_$(BREAKDOWN_GRADE).txt || \
	    { echo "no check-rc results for $(BREAKDOWN_GRADE) in $(RC_FOLDER): run make check-rc first" >&2; exit 1; }
	rm -rf $(BREAKDOWN_FOLDER)
	mkdir -p $(BREAKDOWN_FOLDER)
	checks/rc_breakdown.py select --paths $(RC_FOLDER)/paths_$(BREAKDOWN_GRADE).txt \
	    --compared $(RC_FOLDER)/paths_compared_$(BREAKDOWN_GRADE).txt \
	    --bar $(BREAKDOWN_BAR) --out $(BREAKDOWN_FOLDER)/chosen.txt
	$(breakdown_environment) BREAKDOWN_PARASITICS=extracted $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) \
	    flow/scripts/rc_breakdown.tcl > $(BREAKDOWN_FOLDER)/extracted.log 2>&1 || { tail -20 $(BREAKDOWN_FOLDER)/extracted.log; exit 1; }
	$(breakdown_environment) BREAKDOWN_PARASITICS=estimate $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) \
	    flow/scripts/rc_breakdown.tcl > $(BREAKDOWN_FOLDER)/estimate.log 2>&1 || { tail -20 $(BREAKDOWN_FOLDER)/estimate.log; exit 1; }
	checks/rc_breakdown.py table --extracted $(BREAKDOWN_FOLDER)/paths_extracted.rpt \
	    --estimated $(BREAKDOWN_FOLDER)/paths_estimate.rpt --nets $(BREAKDOWN_FOLDER)/nets.txt \
	    --def $(RC_RESULTS)/5_route.def --out $(BREAKDOWN_FOLDER)/table.txt
