#!/usr/bin/env bash
# Four-state check on netlists with a register cut off from reset
set -u -o pipefail

partition=${FOUR_STATE_PC:?}
top=${FOUR_STATE_TOP:?}
work=${FOUR_STATE_TEST_WORK:?}
mkdir -p "$work"
status=0

# Patch one level's copy and expect the check to name the port
expect_unknown() {
  local level=$1 netlist=$2 port=$3 folder=$work/$1_$3
  mkdir -p "$folder"
  echo "test: $level with the register behind $port cut off from reset, expecting $port unknown"
  if ! python3 scripts/strip_reset.py "$netlist" "$level" "$port" "$folder/stripped.v"; then
    echo "test: $level: no register to patch behind $port"
    status=1
    return
  fi
  if LEVEL=$level FOUR_STATE_NETLIST=$folder/stripped.v FOUR_STATE_PC_NETLIST=$partition.v \
      FOUR_STATE_WORK=$folder FOUR_STATE_PENDING=/dev/null bash scripts/four_state.sh > "$folder/run.log" 2>&1; then
    echo "test: $level: the four-state check passed a register without reset"
    status=1
  elif grep -q "^four_state: $port unknown" "$folder/run.log"; then
    echo "test: $level: $(grep "^four_state: $port unknown" "$folder/run.log")"
  else
    echo "test: $level: the four-state check failed, but not on $port (see $folder/run.log)"
    status=1
  fi
}

expect_unknown mie_pc "$partition.v" stat_ready
expect_unknown mie_top "$top.v" u_pc0.ctr_rsp_valid

if [ $status -eq 0 ]; then
  echo "test: the four-state check failed on every register without reset"
else
  echo "test: FAILED"
fi
exit $status
