#!/usr/bin/env bash
# Floorplan check of a final layout with one macro turned back
set -u -o pipefail

final=${FINAL:?}
work=${FINAL_WORK:?}
mkdir -p "$work"

# Turn the first mirrored macro of the final DEF back to N
python3 - "$final.def" "$work/unmirrored.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(- \S+ fakeram\S* \+ FIXED \( \d+ \d+ \)) FN ;", r"\1 N ;", text, count=1)
if count != 1:
    sys.exit("test: no mirrored macro found")
open(sys.argv[2], "w").write(text)
PY
[ $? -eq 0 ] || exit 1

# Expect the macro check to fail on it
echo "test: final DEF with one macro unmirrored, expecting macro_orientation to fail"
if FINAL_DEF=$work/unmirrored.def bash scripts/floorplan_final.sh > "$work/run.log" 2>&1; then
  echo "test: the final floorplan check passed a wrong input"
  exit 1
fi
if ! grep -q '^check: macro_orientation: FAIL' "$work/run.log"; then
  echo "test: the final floorplan check failed, but not at macro_orientation (see $work/run.log)"
  exit 1
fi
grep '^check: macro_orientation: FAIL' "$work/run.log" | sed 's/^/test: /'
echo "test: the final floorplan check failed on an unmirrored macro"
