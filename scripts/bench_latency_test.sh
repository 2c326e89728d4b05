#!/usr/bin/env bash
# Counter-hit latency over wrong sets of logs
set -u -o pipefail

work=${COUNTER_WORK:?}
design=${COUNTER_DESIGN:-designs/mie_top.json}
runs=$(python3 -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"] if arg.startswith("+test=")))' "$design")
status=0

# Fill a folder with one case file as the log of every run
fill() {
  local folder=$work/$1 case=$2
  rm -rf "$folder"
  mkdir -p "$folder"
  for run in $runs; do
    cp "$case" "$folder/run.test=$run.log"
  done
}

# Run on one folder and expect the given verdict
expect() {
  local name=$1 want=$2 pattern=$3 log=$work/$1.log
  COUNTER_WORK=$work/$name.out bash scripts/bench_latency.sh "$work/$name" > "$log" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
    if grep -q -E "$pattern" "$log"; then
      echo "test: $name: $want as expected: $(grep -E "$pattern" "$log" | head -1)"
      return
    fi
  fi
  echo "test: $name: expected to $want with '$pattern' (see $log)"
  status=1
}

# Every run within the limit passes, so the failures below come from the faults alone
fill within_limit tests/cases/counter_latency_within_limit.txt
expect within_limit pass "^counter_latency: PASS"

# A hit of 8 cycles in every run
fill over_limit tests/cases/counter_latency_over_limit.txt
expect over_limit fail "over the limit of 7"

# A latency line that does not parse
fill unparsed tests/cases/counter_latency_within_limit.txt
cp tests/cases/counter_latency_unparsed.txt "$work/unparsed/run.test=$(echo $runs | awk '{print $NF}').log"
expect unparsed fail "does not parse"

# One run's log missing
fill missing_run tests/cases/counter_latency_within_limit.txt
rm "$work/missing_run/run.test=$(echo $runs | awk '{print $1}').log"
expect missing_run fail "no passing log of the runs"

if [ $status -eq 0 ]; then
  echo "test: the latency check failed on every wrong set of logs"
else
  echo "test: FAILED"
fi
exit $status
