#!/usr/bin/env bash
# Counter-hit latency over every testbench run of the top
set -u -o pipefail

logs=${1:?}
work=${COUNTER_WORK:?}
design=${COUNTER_DESIGN:-designs/mie_top.json}
mkdir -p "$work"

# Take the runs from the design description
runs=$(python3 -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"] if arg.startswith("+test=")))' "$design")
if [ -z "$runs" ]; then
  echo "counter_latency: FAIL, no runs named in $design"
  exit 1
fi

# Join the logs of all runs, each of which must be there and must have passed
combined=$work/all_runs.log
: > "$combined"
missing=""
count=0
for run in $runs; do
  log=$logs/run.test=$run.log
  if [ ! -r "$log" ]; then
    missing="$missing $run"
    continue
  fi
  if grep -q -E 'TEST FAIL|%Error|Assertion failed' "$log"; then
    echo "counter_latency: run $run failed, see $log"
    missing="$missing $run"
    continue
  fi
  lookups=$(grep -c CTR_LATENCY "$log")
  echo "counter_latency: run $run, $lookups lookups"
  cat "$log" >> "$combined"
  count=$((count + 1))
done
if [ -n "$missing" ]; then
  echo "counter_latency: FAIL, no passing log of the runs$missing in $logs"
  exit 1
fi

# Measure the joined log
python3 scripts/counter_latency.py "$combined" | tee "$work/latency.log"
status=$?
figure=$(sed -n 's/^FIGURE counter_hit_cycles \([0-9]*\)$/\1/p' "$work/latency.log")
hits=$(sed -n 's/^uncontended hits: \([0-9]*\),.*/\1/p' "$work/latency.log")
if [ $status -ne 0 ] || [ -z "$figure" ]; then
  echo "counter_latency: FAIL over $count runs, longest uncontended hit ${figure:-not measured} cycles"
  exit 1
fi
echo "counter_latency: PASS over $count runs, $hits uncontended hits, the longest $figure cycles"
