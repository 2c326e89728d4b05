#!/usr/bin/env bash
# Flat setup and hold of the top with its four partitions
set -u -o pipefail

run=${FLAT_RUN:?}
work=${FLAT_WORK:?}
top=${FLAT_TOP:?}
partition=${FLAT_PC:?}
pending=${FLAT_PENDING:-signoff/pending}
clock_tree=${FLAT_CLOCK_TREE:-1}
paths=${FLAT_PATHS:-5}
mkdir -p "$work"
status=0
negative=""
figures=""

# Time each mode, setup at the slow corner and hold at the fast one
for mode in func shift; do
  sdc_variable=FLAT_SDC_$mode
  sdc=${!sdc_variable:-flow/sdc/mie_top_$mode.sdc}
  for corner in slow fast; do
    log=$work/${mode}_$corner.log
    echo "flat: timing $mode at $corner, log in $log"
    if ! env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC="$sdc" FLAT_CLOCK_TREE="$clock_tree" FLAT_PATHS="$paths" \
        FLAT_TOP_NETLIST="$top.v" FLAT_PC_NETLIST="$partition.v" \
        FLAT_TOP_SPEF="${top}_$corner.spef" FLAT_PC_SPEF="${partition}_$corner.spef" \
        FLAT_REPORT="$work/${mode}_${corner}_paths.rpt" $run scripts/flat_timing.tcl > "$log" 2>&1; then
      grep '^flat: ' "$log" | grep -v '^flat: RESULT'
      grep -q '^flat: ' "$log" || tail -5 "$log"
      echo "flat: $mode at $corner failed"
      status=1
    else
      grep '^flat: ' "$log" | grep -v '^flat: RESULT'
    fi

    # Refuse cells that the timing views lack, but for the physical-only ones
    unknown=$(sed -n 's/.*STA-0198.*: \([A-Za-z0-9_]*\) is neither a module nor a library cell.*/\1/p' "$log" \
      | grep -v -E '^(TAPCELL|FILLER|DECAP)' || true)
    if [ -n "$unknown" ]; then
      echo "flat: $mode at $corner has cells without timing: $unknown"
      status=1
    fi

    # Read the result line
    result=$(grep '^flat: RESULT' "$log")
    if [ -z "$result" ] || [ "$(echo "$result" | wc -l)" != 1 ]; then
      echo "flat: $mode at $corner gave no result line"
      status=1
      continue
    fi
    check=$(echo "$result" | sed -n 's/.* check=\([a-z]*\) .*/\1/p')
    wns=$(echo "$result" | sed -n 's/.* wns=\([-0-9.]*\) .*/\1/p')
    tns=$(echo "$result" | sed -n 's/.* tns=\([-0-9.]*\) .*/\1/p')
    endpoints=$(echo "$result" | sed -n 's/.* endpoints=\([0-9]*\)$/\1/p')
    if [ -z "$check" ] || [ -z "$wns" ] || [ -z "$tns" ] || [ -z "$endpoints" ]; then
      echo "flat: $mode at $corner: result does not parse: $result"
      status=1
      continue
    fi
    echo "flat: $mode $check at $corner: WNS $wns ps, TNS $tns ps, $endpoints failing endpoints"
    figures="$figures $mode $check $wns ps,"
    if awk -v slack="$wns" 'BEGIN { exit !(slack < 0) }'; then
      negative="$negative $mode-$check"
    fi
  done
done

# Give the verdict
figures=${figures%,}
if [ $status -ne 0 ]; then
  echo "flat_timing: FAIL, a run failed or did not finish;$figures"
  exit 1
fi
if [ -n "$negative" ]; then
  if python3 scripts/pending_row.py flat_timing --pending "$pending"; then
    echo "flat_timing: OPEN, negative slack in$negative, listed as open;$figures"
    exit 0
  fi
  echo "flat_timing: FAIL, negative slack in$negative;$figures"
  exit 1
fi
echo "flat_timing: PASS;$figures"
