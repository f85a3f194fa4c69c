# equivalence of the CI flow's placed netlist to the RTL
# The scan flops are swapped in and stitched by then, so scan_en is held at 0 and the scan outputs are taken
# off both designs. eqcheck refuses paths through a link and inputs in its working folder: it runs in the
# real folder, with its inputs one folder below.
EQCHECK_EXE ?= $(shell command -v eqcheck)
EQUIV_DESIGN = fdeq_subfilter
EQUIV_DIR = $(CI_BUILD)/equiv
EQUIV_RESULTS = $(CURDIR)/$(CI_BUILD)/$(EQUIV_DESIGN)/results/asap7/$(EQUIV_DESIGN)/$(FLOW_VARIANT)

.PHONY: ci-equiv
ci-equiv: platform
	test -f $(EQUIV_RESULTS)/3_place.odb || { echo "run make ci-flow first" >&2; exit 1; }
	test -d $(CI_BUILD)/$(EQUIV_DESIGN)/synth/stages || { echo "no synthesis stages in $(CI_BUILD)/$(EQUIV_DESIGN)/synth" >&2; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top $(EQUIV_DESIGN) $(addprefix --lib ,$(call corner_libs,slow)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $($(EQUIV_DESIGN)_SOURCES)
	NETLIST_ODB=$(EQUIV_RESULTS)/3_place.odb NETLIST_DROP_PORTS="scan_out*" NETLIST_FILE=$(EQUIV_DIR)/in/net.v \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/scripts/write_netlist.tcl
	cp -r $(CI_BUILD)/$(EQUIV_DESIGN)/synth/stages $(EQUIV_DIR)/in/stages
	tools/eqcheck_job.py $(EQUIV_DESIGN) in/ref.v in/net.v in/stages "scan_en=0" $(THREADS) -- \
	    $(realpath $(call corner_libs,slow)) > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK_EXE) --config job.yaml 2>&1 | tee run.log; \
	status=$${PIPESTATUS[0]}; echo "equivalence exit $$status"; test $$status -eq 0

# points where a patched top differs from the release's
# eqcheck compares the two synthesized netlists register by register and names the registers without a partner
# and the differing points that it reaches. It ends with no answer (exit 2) where registers are added, and names
# only the first differing point, so the full list comes from the Yosys comparison of the two RTL versions in
# flow/eco/eco_cones.py, which the ECO's plan holds to this one.
# $(1) release netlist, $(2) patched netlist, $(3) folder
define eco_points
	rm -rf $(3)
	mkdir -p $(3)/in
	cp $(1) $(3)/in/release.v
	cp $(2) $(3)/in/patched.v
	cd "$$(realpath $(3))" && status=0 && $(EQCHECK_EXE) in/release.v in/patched.v --top fdeq_slice \
	    $(foreach lib,$(realpath $(SYNTH_LIB_FILES) $(call partition_lib,slow)),--lib $(lib)) --paired --clock clk --clock pclk \
	    --wall 600 --report report.json --log eqcheck.log > run.log 2>&1 || status=$$?; \
	echo "eqcheck exit $$status" >> run.log; test $$status -le 2 || { tail -20 run.log; false; }
	sed -n 's/.*diagnosis[^:]*: \(points that differ\|registers without partner\)[^:]*: \(.*\)/\1: \2/p' $(3)/run.log \
	    | sed 's/\$$_[A-Z0-9_]*_//g' | tee $(3)/checker_points.txt
	test -s $(3)/checker_points.txt || { echo "eqcheck named no point" >&2; false; }
	flow/eco/eco_cones.py reach --old . --new $(eco_source) --sources $(fdeq_slice_own_SOURCES) \
	    --stub rtl/fdeq_subfilter.sv:fdeq_subfilter --blackbox fakeram_256x64 ICGx1_ASAP7_75t_R ICGx8DC_ASAP7_75t_R \
	    --models model/asap7_icg.v model/fakeram_256x64.v --top fdeq_slice \
	    --registers $(1) --work $(3) | tee $(3)/reach.log
endef
