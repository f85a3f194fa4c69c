# synthesis and place and route programs
SYNTH_EXE ?= $(shell command -v gatesyn)
OPENROAD_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE

# synthesis
# The partition is built at high effort for area. At 833 ps the default build came out 3.4% larger than at
# 888 ps and took the partition's starting utilization to 53.8%, past the floorplan check, while this one
# keeps release 1.6's cell area and leaves the last of the period to the layout's repair.
fdeq_subfilter_SYNTH_OPTIONS = -effort high -goal area

# $(1) design, $(2) sources, $(3) constraints, $(4) netlist, $(5) report folder
define run_synthesis
	mkdir -p $(5) $(5)/stages
	SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RC=$(CURDIR)/flow/asap7_rc.tcl \
	SYNTH_NETLIST=$(4) SYNTH_REPORTS=$(5) SYNTH_STAGES=$(5)/stages SYNTH_OPTIONS="$($(1)_SYNTH_OPTIONS)" TMPDIR=/tmp \
	$(SYNTH_EXE) --run-record $(5)/synth_record.json tools/synth.tcl 2>&1 | tee $(5)/synth.log; \
	test $${PIPESTATUS[0]} -eq 0
endef

include tools/eqcheck.mk

# the team's programs must all be on PATH
.PHONY: tools-present
tools-present:
	@for program in gatesyn laypnr poppy eqcheck; do \
	    command -v $$program >/dev/null || { echo "missing program: $$program" >&2; exit 1; }; \
	done

# the changed cones of an ECO, mapped at the layout's period
# $(1) cones, $(2) netlist, $(3) report folder
ECO_PERIOD_PS ?= 833
define run_cone_mapping
	SYNTH_THREADS=$(THREADS) SYNTH_SOURCES=$(1) SYNTH_PERIOD=$(ECO_PERIOD_PS) SYNTH_LIBS="$(SYNTH_LIB_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RC=$(CURDIR)/flow/asap7_rc.tcl SYNTH_NETLIST=$(2) SYNTH_REPORTS=$(3) \
	TMPDIR=/tmp $(SYNTH_EXE) --run-record $(3)/cones_record.json tools/synth_cones.tcl 2>&1 | tee $(3)/cones.log; \
	test $${PIPESTATUS[0]} -eq 0
endef

# the new logic of a metal-only ECO, mapped onto the spare cells' kinds alone
# $(1) module, $(2) netlist, $(3) report folder, $(4) cells not to use
define run_spare_mapping
	SYNTH_THREADS=$(THREADS) SYNTH_SOURCES=$(1) SYNTH_PERIOD=$(ECO_PERIOD_PS) SYNTH_LIBS="$(SYNTH_LIB_FILES)" \
	SYNTH_DONT_USE="$(4)" SYNTH_RC=$(CURDIR)/flow/asap7_rc.tcl SYNTH_NETLIST=$(2) SYNTH_REPORTS=$(3) \
	TMPDIR=/tmp $(SYNTH_EXE) --run-record $(3)/$(notdir $(basename $(1)))_record.json tools/synth_cones.tcl \
	    > $(3)/$(notdir $(basename $(1))).log 2>&1 || { tail -20 $(3)/$(notdir $(basename $(1))).log; false; }
endef
