#!/usr/bin/env bash
# Floorplan and scan check of a final layout
set -u -o pipefail

level=${LEVEL:?}
final=${FINAL:?}
work=${FINAL_WORK:?}
folder=$(dirname "$final")
def=${FINAL_DEF:-$final.def}
settings=${FINAL_SETTINGS:-flow/scripts/settings_$level.tcl}
mkdir -p "$work"
log=$work/$level.log

# Check the inputs: the final DEF, and the floorplan and netlist that fix the start utilization and port order
for file in "$def" "$folder/2_1_floorplan.def" "$folder/1_synth.v"; do
  if [ ! -r "$file" ]; then
    echo "floorplan_final: $level FAIL, no file $file"
    exit 1
  fi
done

# Run the floorplan check on the final DEF
echo "floorplan_final: $level, $(basename "$def") against $settings"
LEVEL=$level CHECK_SETTINGS=$settings CHECK_DEF="$def" \
  CHECK_FLOORPLAN_DEF="$folder/2_1_floorplan.def" CHECK_NETLIST="$folder/1_synth.v" \
  CHECK_LIMITS=signoff/$level.limits.toml $FLOORPLAN_RUN scripts/check_floorplan.tcl > "$log" 2>&1
status=$?
grep '^check:' "$log"

# Give the verdict, with the figures that matter once the layout is filled
passed=$(grep -c '^check: [a-z_]*: PASS' "$log")
failed=$(grep -c '^check: [a-z_]*: FAIL' "$log")
utilization=$(sed -n 's/^check: placed utilization \([0-9.]*%\).*/\1/p' "$log")
if [ $status -ne 0 ] || [ "$failed" -gt 0 ] || ! grep -q "^check: $level passed" "$log"; then
  missed=$(grep '^check: [a-z_]*: FAIL' "$log" | sed 's/^check: \([a-z_]*\): FAIL.*/\1/' | tr '\n' ' ')
  echo "floorplan_final: $level FAIL, $failed checks failed (${missed:-the check did not finish, see $log}), $passed passed"
  exit 1
fi
echo "floorplan_final: $level PASS, $passed checks passed, cell utilization ${utilization:-not given} of the core"
