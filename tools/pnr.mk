# Place-and-route commands

PNR_EXE ?= laypnr

# one layout session running a stage script, pinned to $(THREADS) threads
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)
