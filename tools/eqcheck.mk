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
