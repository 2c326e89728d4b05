#!/usr/bin/env bash
# Four-state simulation of a level's netlist from reset
set -u -o pipefail

level=${LEVEL:?}
netlist=${FOUR_STATE_NETLIST:?}
work=${FOUR_STATE_WORK:?}
platform=${PLATFORM_DIR:?}
threads=${FOUR_STATE_THREADS:-2}
mkdir -p "$work"

# Check the inputs
for file in "$netlist" ${FOUR_STATE_PC_NETLIST:-}; do
  if [ ! -r "$file" ]; then
    echo "four_state: $level FAIL, no netlist $file"
    exit 1
  fi
done

# Write the kit's cell models in every flavour
if ! python3 scripts/cell_models.py "$platform/verilog/stdcell" "$work/cells.v"; then
  echo "four_state: $level FAIL, no cell models"
  exit 1
fi

# List the sources: cells, SRAM models, netlists, then the testbench
defines=()
{
  echo "$work/cells.v"
  ls models/fakeram*.v
  if [ "$level" = mie_top ]; then
    echo "${FOUR_STATE_PC_NETLIST:?}"
  fi
  echo "$netlist"
  echo scripts/four_state_tb.sv
} > "$work/files.f"
if [ "$level" = mie_top ]; then
  defines=(-D FOUR_STATE_TOP)
fi
echo "four_state: $level, $(basename "$netlist") from all unknown, through reset, then idle"

# Run without the cells' timing checks
log=$work/four_state.log
tools/four_state_sim.sh four_state_tb "$threads" -nospecify "${defines[@]}" -f "$work/files.f" 2>&1 | tee "$log" \
  | grep --line-buffered '^four_state:'
status=$?
result=$(grep -o -E 'four_state: (all [0-9]+ control signals known.*|[0-9]+ of [0-9]+ control signals unknown.*)' "$log" | tail -1)
result=${result#four_state: }
if [ $status -ne 0 ] || ! grep -q '^four_state: all [0-9]* control signals known' "$log"; then
  if [[ $result == *"control signals unknown"* ]] \
      && python3 scripts/pending_row.py four_state --pending "${FOUR_STATE_PENDING:-signoff/pending}"; then
    echo "four_state: $level OPEN: $result, listed as open"
    exit 0
  fi
  echo "four_state: $level FAIL: ${result:-the simulation did not finish (see $log)}"
  exit 1
fi
echo "four_state: $level PASS: $result"
