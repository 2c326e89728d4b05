#!/usr/bin/env bash
# View check on wrong views
set -u -o pipefail

work=${VIEWS_TEST_WORK:?}
pc_lef=${VIEWS_PC_LEF:?}
pc_slow=${VIEWS_PC_SLOW:?}
top_lef=${VIEWS_TOP_LEF:?}
top_slow=${VIEWS_TOP_SLOW:?}
python=${VIEWS_PYTHON:-python3}
mkdir -p "$work/inputs"
status=0

# Run the check on one wrong input and expect it to fail with the given line
expect_fail() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  echo "test: $name, expecting a failure with '$pattern'"
  if "$python" scripts/check_views.py "$@" --work "$work/$name" --pending tests/cases/pending_unreadable.txt \
      > "$log" 2>&1; then
    echo "test: $name: the view check passed a wrong input (see $log)"
    status=1
  elif grep -q -E "$pattern" "$log"; then
    echo "test: $name: $(grep -E "$pattern" "$log" | head -1 | cut -c1-240)"
  else
    echo "test: $name: the view check failed, but not as expected (see $log)"
    tail -3 "$log"
    status=1
  fi
}

# Move one front-end pin of the partition's abstract by 0.1 um, off the pin pitch
python3 - "$pc_lef" "$work/inputs/moved_pin.lef" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
pin = re.search(r"(  PIN fe_req_addr\[3\]\n.*?RECT\s+)([\d.]+) (\S+) ([\d.]+) ", text, re.S)
moved = f"{pin.group(1)}{float(pin.group(2)) + 0.1:.3f} {pin.group(3)} {float(pin.group(4)) + 0.1:.3f} "
open(sys.argv[2], "w").write(text[:pin.start()] + moved + text[pin.end():])
print(f"test: fe_req_addr[3] moved from x {pin.group(2)} to {float(pin.group(2)) + 0.1:.3f} um")
PY
expect_fail moved_pin "FAIL mie_pc abstract: 1 LEF pin shapes have no GDS pin shape there, such as fe_req_addr\[3\]" \
  "$@" --levels mie_pc --parts abstract --file "mie_pc:lef=$work/inputs/moved_pin.lef"

# Swap the shapes of two neighbouring south-edge pins of the top's abstract
python3 - "$top_lef" "$work/inputs/swapped_pins.lef" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
first, second = "fe1_req_addr[4]", "fe1_req_addr[5]"
rects = {}
for name in (first, second):
    pin = re.search(rf"  PIN {re.escape(name)}\n(.*?)  END {re.escape(name)}\n", text, re.S)
    rects[name] = (pin.start(1), pin.end(1), pin.group(1))
(start_a, end_a, body_a), (start_b, end_b, body_b) = sorted(rects.values())
text = text[:start_a] + body_b + text[end_a:start_b] + body_a + text[end_b:]
open(sys.argv[2], "w").write(text)
print(f"test: the shapes of {first} and {second} swapped")
PY
expect_fail swapped_pins "FAIL mie_top pin order: south-edge pin [0-9]+ from the west is fe1_req_addr\[5\]" \
  "$@" --levels mie_top --parts order --file "mie_top:lef=$work/inputs/swapped_pins.lef"

# Make the partition's slow setup arcs of one front-end input 20 ps smaller
python3 - "$pc_slow" "$work/inputs/optimistic_slow.lib" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("fe_req_wdata[17]")')
setup = text.index("timing_type : setup_rising;", start)
end = text.index("\n      }\n", setup)
def lower(match):
    values = ",".join(f"{float(value) - 20:.2f}" for value in match.group(1).split(","))
    return f'"{values}"'
arc = re.sub(r'"([-\d.,]+)"', lower, text[setup:end])
open(sys.argv[2], "w").write(text[:setup] + arc + text[end:])
print("test: the setup arcs of fe_req_wdata[17] at SS made 20 ps smaller")
PY
expect_fail optimistic_arc "optimistic arc: mie_pc fe_req_wdata\[17\] setup (rise|fall) at slow .*, (19|20)\.[0-9]+ ps optimistic" \
  "$@" --levels mie_pc --parts timing --file "mie_pc:liberty:slow=$work/inputs/optimistic_slow.lib"

# Give the top's slow view a clocked setup arc on rst_core_n, copied from fe0_req_valid
python3 - "$top_slow" "$work/inputs/reset_arc_slow.lib" <<'PY' || exit 1
import sys
text = open(sys.argv[1]).read()

def group_end(at):
    depth = 0
    for index in range(text.index("{", at), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("test: unbalanced braces")

source = text.index('pin("fe0_req_valid")')
setup = text.index("timing_type : setup_rising;", source)
arc_start = text.rindex("timing()", source, setup)
arc = text[arc_start:group_end(arc_start)]
reset = text.index('pin("rst_core_n")')
reset_end = group_end(reset) - 1
open(sys.argv[2], "w").write(text[:reset_end] + "  " + arc + "\n    " + text[reset_end:])
print("test: rst_core_n given the setup arc of fe0_req_valid in the top's slow view")
PY
expect_fail reset_arc "rst_core_n setup (rise|fall) at [0-9/]+: the view gives a clocked arc" \
  "$@" --levels mie_top --parts timing --file "mie_top:liberty:slow=$work/inputs/reset_arc_slow.lib"

# Leave out the partition's GDS
expect_fail missing_gds "FAIL .*no_such.gds is missing" \
  "$@" --levels mie_pc --parts abstract --file "mie_pc:gds=$work/inputs/no_such.gds"

if [ $status -eq 0 ]; then
  echo "test: the view check failed on every wrong input"
else
  echo "test: FAILED"
fi
exit $status
