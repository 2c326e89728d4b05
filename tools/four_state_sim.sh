#!/usr/bin/env bash
# Four-state simulation of a testbench
# Usage: tools/four_state_sim.sh TOP THREADS SOURCE... [+PLUSARG...]
set -euo pipefail

top=$1
threads=$2
shift 2

# compile and run at once in the project simulator
exec "${SIM_EXE:-poppy}" sim --threads "$threads" --build-threads "$threads" --top "$top" "$@"
