#!/usr/bin/env bash
# Floorplan check on wrong inputs
set -u -o pipefail

work=${CHECK_TEST_DIR:?}
placed=${CHECK_DEF:?}
mkdir -p "$work"
status=0

# Run the check on one input and expect the named check to fail
expect_fail() {
  local name=$1 check=$2 log=$work/$1.log
  shift 2
  echo "test: $name, expecting $check to fail"
  if env "$@" $CHECK_RUN scripts/check_floorplan.tcl > "$log" 2>&1; then
    echo "test: $name: the check passed a wrong input"
    status=1
  elif grep -q "^check: $check: FAIL" "$log"; then
    echo "test: $name: $(grep "^check: $check: FAIL" "$log" | head -1)"
  else
    echo "test: $name: the check failed, but not at $check (see $log)"
    status=1
  fi
}

# Show that the true inputs pass, so the failures below come from the faults alone
echo "test: placed partition as built, expecting a pass"
if $CHECK_RUN scripts/check_floorplan.tcl > "$work/as_built.log" 2>&1; then
  echo "test: as built: passed"
else
  echo "test: as built: failed (see $work/as_built.log)"
  status=1
fi

# Turn one mirrored macro back to N
python3 - "$placed" "$work/unmirrored.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(- \S+ fakeram\S* \+ FIXED \( \d+ \d+ \)) FN ;", r"\1 N ;", text, count=1)
open(sys.argv[2], "w").write(text)
PY
expect_fail unmirrored macro_orientation CHECK_DEF="$work/unmirrored.def"

# Swap the places of the first two front-end pins
python3 - "$placed" "$work/swapped_pins.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pins = re.findall(r"- (fe_req_addr\[[01]\]) .*?(?:PLACED|FIXED) \( (\d+ \d+) \)", text, re.S)
(first, first_at), (second, second_at) = pins[0], pins[1]
def swap(match):
    name = match.group(1)
    return match.group(0).replace(first_at if name == first else second_at, second_at if name == first else first_at)
text = re.sub(r"- (fe_req_addr\[[01]\]) .*?(?:PLACED|FIXED) \( \d+ \d+ \)", swap, text, count=2, flags=re.S)
open(sys.argv[2], "w").write(text)
PY
expect_fail swapped_pins south_pins CHECK_DEF="$work/swapped_pins.def"

# Cut one scan chain by taking a scan input off its net
python3 - "$placed" "$work/cut_chain.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, nets = text.split("\nNETS ", 1)
nets = re.sub(r" \( (\S+) SI \)", "", nets, count=1)
open(sys.argv[2], "w").write(head + "\nNETS " + nets)
PY
expect_fail cut_chain scan_chains CHECK_DEF="$work/cut_chain.def"

# Allow signals above the partition's top layer in the settings
expect_fail wrong_layers routing_layers CHECK_SETTINGS=tests/cases/floorplan_wrong_layers.tcl

# Ask for a fence that the layout does not have
expect_fail missing_fence fences CHECK_SETTINGS=tests/cases/floorplan_missing_fence.tcl

if [ $status -eq 0 ]; then
  echo "test: floorplan check failed on every wrong input"
else
  echo "test: FAILED"
fi
exit $status
