#!/usr/bin/env bash
# Scan shift simulation of a placed level
set -u -o pipefail

level=${LEVEL:?}
netlist=${SCAN_NETLIST:?}
check_log=${SCAN_CHECK_LOG:?}
work=${SCAN_WORK:?}
platform=${PLATFORM_DIR:?}
mkdir -p "$work"

# Build one cell library in all three flavours from the kit's models
# The kit ships RVT models only; the LVT and SLVT cells behave alike under other names.
echo "scan: writing cell models to $work/cells.v"
python3 - "$platform/verilog/stdcell" "$work/cells.v" <<'PY'
import glob, re, sys
source, target = sys.argv[1], sys.argv[2]
blocks = {}
for path in sorted(glob.glob(source + "/*.v")):
    text = open(path).read()
    for kind, name, body in re.findall(r"^(module|primitive)\s+(\w+)(.*?)^end\1\b", text, re.S | re.M):
        blocks.setdefault(name, f"{kind} {name}{body}end{kind}\n")
out = []
for name, block in blocks.items():
    out.append(block)
    if name.endswith("_ASAP7_75t_R"):
        for flavour in ("L", "SL"):
            out.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, block))
open(target, "w").write("".join(out))
PY

# Take each chain's length from the floorplan check of the same layout
lengths=$(sed -n 's/^check: scan_chains: PASS ([0-9]* chains of \([0-9 ]*\) flops.*/\1/p' "$check_log")
if [ -z "$lengths" ]; then
  echo "scan: no passing chain count in $check_log"
  exit 1
fi
plusargs=()
width=8
first=0
defines=()
index=0
if [ "$level" = mie_top ]; then
  # The top's own chains are bits 32 and 33; bits 8k+i pass through partition k, which the stub
  # holds for one flop.
  width=34
  for bit in $(seq 0 31); do
    plusargs+=("+length_$bit=1")
  done
  for length in $lengths; do
    plusargs+=("+length_$((32 + index))=$length")
    index=$((index + 1))
  done
  defines=(-D SCAN_TOP)
  extra=tests/cases/scan_pc_stub.sv
else
  for length in $lengths; do
    plusargs+=("+length_$index=$length")
    index=$((index + 1))
  done
  extra=
fi
echo "scan: chains of $lengths flops from $(basename "$check_log")"

# List the sources and run the shift
{
  echo "$work/cells.v"
  ls models/fakeram*.v
  echo "$netlist"
  [ -n "$extra" ] && echo rtl/mie_pkg.sv && echo "$extra"
  echo scripts/scan_shift_tb.sv
} > "$work/files.f"
$SCAN_SIM_RUN -f "$work/files.f" "${defines[@]}" -G WIDTH=$width --top scan_shift_tb "${plusargs[@]}" 2>&1 | tee "$work/scan_shift.log"
status=$?
if [ $status -ne 0 ] || ! grep -q "^scan: every chain shifted" "$work/scan_shift.log"; then
  echo "scan: $level FAILED"
  exit 1
fi
echo "scan: $level passed"
