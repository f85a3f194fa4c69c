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
