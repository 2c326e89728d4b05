#!/usr/bin/env bash
# Flat timing on wrong inputs
set -u -o pipefail

work=${FLAT_TEST_WORK:?}
top=${FLAT_TOP:?}
partition=${FLAT_PC:?}
mkdir -p "$work/inputs"
status=0

# Run the flat timing on one input set and expect it to fail with the given line
expect_fail() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  echo "test: $name, expecting a failure with '$pattern'"
  if env "$@" FLAT_WORK="$work/$name" bash scripts/flat_timing.sh > "$log" 2>&1; then
    echo "test: $name: the flat timing passed a wrong input (see $log)"
    status=1
  elif grep -q -E "$pattern" "$log"; then
    echo "test: $name: $(grep -E "$pattern" "$log" | head -1)"
  else
    echo "test: $name: the flat timing failed, but not as expected (see $log)"
    status=1
  fi
}

# Give the partition's SPEF as the top's
wrong=$work/inputs/wrong_spef
for corner in slow fast; do
  ln -sf "$(realpath "${partition}_$corner.spef")" "${wrong}_$corner.spef"
done
ln -sf "$(realpath "$top.v")" "$wrong.v"
expect_fail wrong_spef "describes design 'mie_pc', not mie_top" FLAT_TOP="$wrong"

# Leave out the top's SPEF
missing=$work/inputs/no_spef
ln -sf "$(realpath "$top.v")" "$missing.v"
rm -f "${missing}_slow.spef" "${missing}_fast.spef"
expect_fail missing_spef "FAIL no SPEF" FLAT_TOP="$missing"

# Read the open-item list: a row for the key excuses a miss, and a line without a reason is refused
python3 scripts/pending_row.py flat_timing --pending tests/cases/pending_flat_timing_open.txt > /dev/null
if [ $? -eq 0 ]; then
  echo "test: pending_open: the row for flat_timing is found"
else
  echo "test: pending_open: the row for flat_timing is not found"
  status=1
fi
python3 scripts/pending_row.py flat_timing --pending tests/cases/pending_unreadable.txt > "$work/pending_unreadable.log"
if [ $? -eq 2 ]; then
  echo "test: pending_unreadable: $(head -1 "$work/pending_unreadable.log")"
else
  echo "test: pending_unreadable: a line without a reason was taken"
  status=1
fi

# Ask for a core clock of 200 ps, with an unreadable open-item list that must excuse nothing
expect_fail fast_clock "^flat: func setup at slow: WNS -([5-9][0-9]{2}|[0-9]{4,})\." \
  FLAT_SDC_func=tests/cases/flat_timing_fast_clock.sdc FLAT_PENDING=tests/cases/pending_unreadable.txt

if [ $status -eq 0 ]; then
  echo "test: flat timing failed on every wrong input"
else
  echo "test: FAILED"
fi
exit $status
