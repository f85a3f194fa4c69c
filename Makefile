include Makefile.flow.mk
include flow/fdeq_slice.mk
include checks/checks.mk
include flow/power.mk
include flow/handoff.mk

# test command
# Sign-off of the sources at both levels, then the partition through placement with its checks and the
# equivalence proof, the early sign-off of both levels on their placed layouts, the top's with the partition's
# views, and the top's floorplan check, all in build/ci.
.PHONY: ci ci-signoff ci-layout
ci: tools-present ci-signoff ci-layout

CI_CHECKS = lock,design,bench,coverage,mutants
CI_CHECKS_GRADE = lock,design,bench

# The 1.125 and 1.2 GHz levels share the RTL, so coverage and mutants run once, at 1.0625 GHz. Each grade's
# bench runs at its own period.
ci-signoff:
	signoff run signoff/fdeq_subfilter.toml --only $(CI_CHECKS)
	signoff run signoff/fdeq_slice.toml --only $(CI_CHECKS)
	signoff run signoff/fdeq_subfilter_1125.toml --only $(CI_CHECKS_GRADE)
	signoff run signoff/fdeq_slice_1125.toml --only $(CI_CHECKS_GRADE)
	signoff run signoff/fdeq_subfilter_1200.toml --only $(CI_CHECKS_GRADE)
	signoff run signoff/fdeq_slice_1200.toml --only $(CI_CHECKS_GRADE)

ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-equiv
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) early-fdeq_subfilter
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) cts-fdeq_subfilter route-fdeq_subfilter final-fdeq_subfilter \
	    views-fdeq_subfilter
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) check-scan-fdeq_subfilter check-reset check-latency check-drain
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) synth-fdeq_slice floorplan-fdeq_slice place-fdeq_slice \
	    check-floorplan-fdeq_slice
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) SPARE_STAGE=3_place check-spares
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) early-fdeq_slice early-fault-fdeq_slice

# every level from RTL to GDS, its whole sign-off at all three grades, and the project's own checks
# Sign-off runs with the release bars, under which an open item fails. SIGNOFF_FLAGS= drops them. Each level is
# built once and signed off at 1.0625, 1.125 and 1.2 GHz, the partition first, because the top of each grade
# takes its power from the partition's run of that grade. A grade that fails does not keep the others from running.
SIGNOFF_FLAGS ?= --release

.PHONY: signoff signoff-fdeq_subfilter signoff-fdeq_slice own-checks
signoff: signoff-fdeq_subfilter signoff-fdeq_slice own-checks

signoff-fdeq_subfilter:
	$(MAKE) --no-print-directory synth-fdeq_subfilter floorplan-fdeq_subfilter place-fdeq_subfilter \
	    cts-fdeq_subfilter route-fdeq_subfilter final-fdeq_subfilter views-fdeq_subfilter \
	    interface-view-fdeq_subfilter
	status=0; for name in $(call grade_names,fdeq_subfilter); do \
	    signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	done; exit $$status

signoff-fdeq_slice:
	$(MAKE) --no-print-directory synth-fdeq_slice floorplan-fdeq_slice place-fdeq_slice cts-fdeq_slice \
	    route-fdeq_slice final-fdeq_slice views-fdeq_slice interface-view-fdeq_slice
	status=0; for name in $(call grade_names,fdeq_slice); do \
	    signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	done; exit $$status

# own checks
# Flat timing and the summed IR drop run at all three grades. The rest runs once: floorplan, clock cells (on the
# clock-tree step's database and on the final one), SLVT share, spares, scan and reset belong to the one layout
# of each level, the latency is counted in cycles of the RTL, whatever the period, and the drain trials run at
# the three grades' periods in one check. Each check runs through
# verdict-NAME, which keeps its output and exit status in the verdict folder for the release's verdict
# (checks/release_verdict.py knows its verdict line).
OWN_CHECKS = check-floorplan-fdeq_subfilter check-floorplan-fdeq_slice check-clock-cells-fdeq_subfilter \
    check-clock-cells-fdeq_slice check-clock-cells-cts-fdeq_subfilter check-clock-cells-cts-fdeq_slice \
    check-slvt-fdeq_subfilter check-slvt-fdeq_slice check-spares-fdeq_subfilter check-spares-fdeq_slice \
    check-scan-fdeq_subfilter check-scan-fdeq_slice check-reset-rtl check-reset-fdeq_subfilter \
    check-latency check-drain $(addprefix flat-timing-,$(FLAT_NAMES)) $(addprefix check-ir-sum-,$(IR_SUM_NAMES)) \
    check-spares-mark-fault check-masks-fault
VERDICT_DIR = $(CHECKS_DIR)/verdicts

own-checks:
	$(MAKE) --no-print-directory -k $(addprefix verdict-,$(OWN_CHECKS))

# $(1) record name, $(2) make goals and settings
define record_run
	mkdir -p $(VERDICT_DIR)
	rm -f $(VERDICT_DIR)/$(1).log $(VERDICT_DIR)/$(1).status
	$(MAKE) --no-print-directory $(2) 2>&1 | tee $(VERDICT_DIR)/$(1).log && status=0 || status=$$?; \
	echo $$status > $(VERDICT_DIR)/$(1).status
endef

verdict-%:
	$(call record_run,$*,$*)
	exit $$(cat $(VERDICT_DIR)/$*.status)

# release
# Run from a clean checkout with an empty build folder: both levels to GDS and through sign-off at all three grades
# with the release bars, the own checks, power at every corner, the hand-off with its check, and the stage
# margins and the layer RC of both levels on the new layouts. Every step runs whatever the steps before it gave.
# The verdict then fails the release on a step that failed (sign-off, power, hand-off), on an own check that failed
# and is not in signoff/pending, on an own check without a verdict line, listed or not, and on a listed figure
# that is worse than the figure in its row. It reports a listed check that passes, so that its row is removed.
# RELEASE_PENDING names another pending list, such as a changed copy.
RELEASE_STEPS = signoff power-corners handoff
RELEASE_CHECKS = $(OWN_CHECKS) check-rc check-handoff stage-margins check-rc-top
RELEASE_PENDING ?= signoff/pending

.PHONY: release release-verdict
release:
	rm -rf $(VERDICT_DIR)
	$(call record_run,signoff,-k signoff-fdeq_subfilter signoff-fdeq_slice)
	$(MAKE) --no-print-directory own-checks || true
	$(MAKE) --no-print-directory verdict-check-rc || true
	$(call record_run,power-corners,-j $(POWER_JOBS) THREADS=$(POWER_THREADS) power-corners)
	$(call record_run,handoff,handoff)
	$(MAKE) --no-print-directory verdict-check-handoff || true
	$(MAKE) --no-print-directory verdict-stage-margins || true
	$(MAKE) --no-print-directory verdict-check-rc-top || true
	$(MAKE) --no-print-directory release-verdict

release-verdict:
	checks/release_verdict.py $(VERDICT_DIR) $(RELEASE_PENDING) --steps $(RELEASE_STEPS) --checks $(RELEASE_CHECKS) \
	    | tee $(VERDICT_DIR)/release.txt

# workload power and static IR drop at the slow and fast corners
# Sign-off gives power and IR drop at TT. Its power and IR checks run again here at SS and FF on the same layouts,
# each in a folder of its own, after both levels' whole sign-off runs, whose TT figures the table starts from.
# Each top counts the partition's run of its own grade and corner, through partition_run. Sign-off takes a
# hardened block's power only from a run whose inputs hold the block's GDS, so the partition's runs include lvs,
# which reads it. Without it the top counts no partition power at all. Each level's drop is judged by sign-off
# against its share, and both levels added against 2% by checks/ir_sum.py, at every corner of all three grades.
POWER_CORNERS = SS FF
power_run = $(BUILD)/power/$(1).$(2)

# the top of one grade, which counts that grade's partition
tops_of = $(patsubst fdeq_subfilter%,fdeq_slice%,$(1))
power_tops = $(foreach partition,$(call grade_names,fdeq_subfilter),$(call tops_of,$(partition)))

# one partition grade and corner with its top, $(1) partition, $(2) corner
power_pairs = $(foreach partition,$(call grade_names,fdeq_subfilter),$(addprefix $(partition).,$(POWER_CORNERS)))
pair_partition = $(firstword $(subst ., ,$(1)))
pair_corner = $(lastword $(subst ., ,$(1)))

.PHONY: $(addprefix power-corner-,$(power_pairs))
$(addprefix power-corner-,$(power_pairs)): power-corner-%:
	signoff run signoff/$(call pair_partition,$*).toml --only power,ir,lvs -D power_corner=$(call pair_corner,$*) \
	    --out $(call power_run,$(call pair_partition,$*),$(call pair_corner,$*)) -j $(THREADS)
	signoff run signoff/$(call tops_of,$(call pair_partition,$*)).toml --only power,ir -D power_corner=$(call pair_corner,$*) \
	    -D partition_run=$(call power_run,$(call pair_partition,$*),$(call pair_corner,$*)) \
	    --out $(call power_run,$(call tops_of,$(call pair_partition,$*)),$(call pair_corner,$*)) -j $(THREADS)
	checks/ir_sum.py 2.0 $(call power_run,$(call pair_partition,$*),$(call pair_corner,$*))/report.json \
	    $(call power_run,$(call tops_of,$(call pair_partition,$*)),$(call pair_corner,$*))/report.json \
	    | tee $(call power_run,$(call tops_of,$(call pair_partition,$*)),$(call pair_corner,$*))/ir_sum.txt

# The grades and corners are independent --only runs, each in its own folder, so the release runs
# POWER_JOBS of them side by side at POWER_THREADS each.
POWER_JOBS ?= 3
POWER_THREADS ?= 5

.PHONY: power-corners
power-corners: $(addprefix power-corner-,$(power_pairs))
	flow/power_corners.py $(BUILD)/power $(BUILD)/signoff --corners $(POWER_CORNERS) \
	    $(foreach top,$(power_tops),--grade $(call partition_of,$(top)) $(top)) \
	    | tee $(BUILD)/power/corners.txt

# layout pictures of the final layouts, for the README and runs/
picture_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef
.PHONY: pictures
pictures:
	PICTURE_LEFS="$(picture_lefs)" PICTURE_DEF=$(call results_dir,fdeq_subfilter)/6_final.def PICTURE_RESOLUTION=0.15 \
	PICTURE_PNG=runs/fdeq_subfilter.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl
	PICTURE_LEFS="$(picture_lefs) $(BUILD)/fdeq_subfilter/views/fdeq_subfilter.lef" \
	PICTURE_DEF=$(call results_dir,fdeq_slice)/6_final.def PICTURE_RESOLUTION=0.4 \
	PICTURE_PNG=runs/fdeq_slice.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl

# the top's clock cells and SLVT share, by the partition's scripts
.PHONY: check-clock-cells-fdeq_slice check-slvt-fdeq_slice
check-clock-cells-fdeq_slice: $(PLATFORM_STAMP) $(BUILD)/fdeq_slice/flow.sdc
	test -n "$(call latest_odb,fdeq_slice)" || { echo "fdeq_slice has no placed database" >&2; exit 1; }
	CHECK_ODB=$(call latest_odb,fdeq_slice) CHECK_LIBS="$(call top_corner_libs,slow)" CHECK_SDC=$(call flow_sdc,fdeq_slice) \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/clock_cells.tcl

# the same on the database that the top's clock-tree step left
.PHONY: check-clock-cells-cts-fdeq_slice
check-clock-cells-cts-fdeq_slice: $(PLATFORM_STAMP) $(BUILD)/fdeq_slice/flow.sdc
	test -f $(call cts_odb,fdeq_slice) || { echo "fdeq_slice has no database from the clock-tree step: run make cts-fdeq_slice first" >&2; exit 1; }
	CHECK_ODB=$(call cts_odb,fdeq_slice) CHECK_LIBS="$(call top_corner_libs,slow)" CHECK_SDC=$(call flow_sdc,fdeq_slice) \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/clock_cells.tcl

check-slvt-fdeq_slice:
	test -n "$(call latest_odb,fdeq_slice)" || { echo "fdeq_slice has no placed database" >&2; exit 1; }
	CHECK_ODB=$(call latest_odb,fdeq_slice) $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) checks/slvt_share.tcl

# static IR drop of both levels added for each rail, at each grade, against the 2% of the requirements
IR_SUM_NAMES = $(call grade_names,fdeq_slice)

.PHONY: check-ir-sum $(addprefix check-ir-sum-,$(IR_SUM_NAMES))
check-ir-sum: $(addprefix check-ir-sum-,$(IR_SUM_NAMES))

$(addprefix check-ir-sum-,$(IR_SUM_NAMES)): check-ir-sum-%:
	checks/ir_sum.py 2.0 build/signoff/$(call partition_of,$*)/report.json build/signoff/$*/report.json
