# Place-and-route commands

PNR_EXE ?= laypnr

# one layout session running a stage script, pinned to $(THREADS) threads, with the hooks that
# hold the router's own commands
PNR_HOOKS ?= $(abspath tools/pnr_hooks.tcl)
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) $(PNR_EXE) -exit -no_init -threads $(THREADS)

# scan shift simulation of a placed netlist, without the cells' timing checks
SCAN_SIM_RUN = $(SIM_EXE) sim -nospecify
