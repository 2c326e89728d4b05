# Place-and-route commands

PNR_EXE ?= laypnr

# one layout session running a stage script, pinned to $(THREADS) threads
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# scan shift simulation of a placed netlist, without the cells' timing checks
SCAN_SIM_RUN = $(SIM_EXE) sim -nospecify
