# Tool commands

SYNTH_EXE ?= gatesyn
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# linker of the platform test, with OpenROAD's command line
LINK_EXE ?= openroad -no_init -exit

# synthesis of one level into folder $(1), from the SYNTH_* variables in the environment
SYNTH_RUN = $(SYNTH_EXE) --run-record $(1)/1_synth.run.json tools/synth.tcl
# High effort also builds at medium and keeps the better; on the partition it cut the estimated
# miss from 189 to 40 ps and 6,000 cells, for twice the time (about 30 s)
SYNTH_EFFORT ?= high

# equivalence of a synthesized netlist and the RTL, from the EQUIV_* variables in the environment
EQUIV_RUN = SYNTH_EXE="$(SYNTH_EXE)" EQUIV_EXE="$(EQUIV_EXE)" tools/equiv.sh
