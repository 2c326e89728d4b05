#!/usr/bin/env bash
# SLVT share of a netlist with too many SLVT cells
set -u -o pipefail

netlist=${1:?}
work=${SLVT_TEST_WORK:?}
mkdir -p "$work"

# Rename RVT and LVT cells to SLVT until 30% of the logic cells are SLVT
python3 - "$netlist" "$work/slvt_heavy.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cells = re.findall(r"^\s*\w+_ASAP7_75t_(?:R|L|SL)\s", text, re.M)
logic = [cell for cell in cells if not re.match(r"\s*(TAPCELL|FILLER|DECAP)", cell)]
slvt = sum(1 for cell in logic if cell.rstrip().endswith("_SL"))
wanted = int(0.30 * len(logic)) - slvt
def rename(match):
    global wanted
    if wanted <= 0 or re.match(r"(TAPCELL|FILLER|DECAP)", match.group(2)):
        return match.group(0)
    wanted -= 1
    return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL "
text = re.sub(r"^(\s*)(\w+)_ASAP7_75t_(?:R|L) ", rename, text, flags=re.M)
open(sys.argv[2], "w").write(text)
print(f"test: {len(logic)} logic cells, {slvt} SLVT, renamed to reach 30%")
PY
[ $? -eq 0 ] || exit 1

# Expect the share check to fail on it
if python3 scripts/slvt_share.py "$work/slvt_heavy.v" --module mie_pc --pending /dev/null > "$work/run.log" 2>&1; then
  echo "test: the SLVT check passed a netlist with 30% SLVT"
  exit 1
fi
grep '^slvt: FAIL' "$work/run.log" | sed 's/^/test: /'
grep -q '^slvt: FAIL .* over the limit' "$work/run.log" || { echo "test: the SLVT check failed for another reason"; exit 1; }
echo "test: the SLVT check failed on a netlist with 30% SLVT"
