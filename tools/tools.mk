# Tool commands

SYNTH_EXE ?= gatesyn
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# linker of the platform test, with OpenROAD's command line
LINK_EXE ?= openroad -no_init -exit

# synthesis of one level into folder $(1), from the SYNTH_* variables in the environment
SYNTH_RUN = $(SYNTH_EXE) --run-record $(1)/1_synth.run.json tools/synth.tcl
SYNTH_EFFORT ?= medium
