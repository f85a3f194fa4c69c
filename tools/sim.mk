# four-state simulation
# $(1) file list, $(2) top, $(3) log, $(4) more options. Registers and memories start unknown, and netlists
# run with the cells' timing left out.
SIM_EXE ?= $(shell command -v poppy)
SIM_NETLIST_OPTIONS = -nospecify

define run_simulation
	$(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) $(4) 2>&1 | tee $(3); \
	test $${PIPESTATUS[0]} -eq 0
endef
