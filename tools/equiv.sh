#!/usr/bin/env bash
# Equivalence of a synthesized netlist and its RTL

set -uo pipefail

level="$EQUIV_LEVEL"
top="$EQUIV_TOP"
platform="$EQUIV_PLATFORM"
lib_dir="$platform/lib/NLDM"

# work in the real folder, with every input one folder below, because the checker refuses links
work="$(realpath -m "$EQUIV_DIR")"
rm -rf "$work"
mkdir -p "$work/in"
cd "$work" || exit 5
echo "equiv: $top ($level) in $work"

# gather the libraries in the order that synthesis reads them
libs=()
for flavour in LVT RVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libs+=("$(ls "$OLDPWD/$lib_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz)")
    done
    libs+=("$OLDPWD/$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
for sram in $EQUIV_SRAMS; do
    libs+=("$OLDPWD/$lib_dir/$sram.lib")
done
for view in $EQUIV_BLOCK_LIBS; do
    libs+=("$OLDPWD/$view")
done

# write the reference from the RTL
ref_options=(--top "$top")
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done
for module in $EQUIV_BLACKBOXES; do
    ref_options+=(--blackbox "$module")
done
for port in ${EQUIV_REMOVE_PORTS:-}; do
    ref_options+=(--remove-port "$port")
done
rtl=()
for file in $EQUIV_RTL; do
    rtl+=("$OLDPWD/$file")
done
echo "equiv: writing the reference"
"${SYNTH_EXE:-gatesyn}" ref "${ref_options[@]}" -o in/ref.v --findings in/ref.findings "${rtl[@]}" > ref.log 2>&1 || {
    echo "equiv: FAIL, the reference was not written (see $work/ref.log)"
    exit 4
}

# copy the netlist and the stages of its synthesis
# A port that the layout drives and the RTL ties off (the scan outputs) becomes a wire of the copy,
# as it is left out of the reference.
cp "$OLDPWD/$EQUIV_NETLIST" in/netlist.v
for port in ${EQUIV_REMOVE_PORTS:-}; do
    python3 - in/netlist.v "$top" "$port" <<'PYTHON' || exit 4
import re, sys
path, top, port = sys.argv[1:]
text = open(path).read()
start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
end = text.find("endmodule", start.end()) if start else -1
if not start or end < 0:
    sys.exit("equiv: module %s not found in the netlist" % top)
body = text[start.start():end]
header_end = body.index(");") + 2
header, rest = body[:header_end], body[header_end:]
header, ports_cut = re.subn(r"(,\s*)?\b" + re.escape(port) + r"\b(\s*,)?", lambda m: "," if m.group(1) and m.group(2) else "", header, count=1)
rest, decls_cut = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", rest, count=1, flags=re.M)
if ports_cut != 1 or decls_cut != 1:
    sys.exit("equiv: port %s not found in the netlist's %s" % (port, top))
open(path, "w").write(text[:start.start()] + header + rest + text[end:])
print("equiv: port %s taken off the netlist copy" % port)
PYTHON
done
cp -r "$OLDPWD/$EQUIV_STAGES" in/stages

# write the job
# An x of the RTL may take any value (golden_x: dont_care), because the reference has some (see
# in/ref.findings). Several clocks need control_rule off, which leaves glitches and crossings to
# the crossing check.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    printf "clock: ["
    printf "'%s', " $EQUIV_CLOCKS | sed 's/, $//'
    echo "]"
    if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "${EQUIV_CONSTANTS:-}" ]; then
        echo "constants: {${EQUIV_CONSTANTS}}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: ${EQUIV_WALL:-1800}"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > job.yaml

# prove, and pass only on exit 0
echo "equiv: proving in/netlist.v against the RTL"
"${EQUIV_EXE:-eqcheck}" --config job.yaml > run.log 2>&1
status=$?
grep "Verdict" run.log | sed 's/^.*Verdict/equiv: verdict/'
if [ $status -ne 0 ]; then
    echo "equiv: FAIL (exit $status), see $work/run.log"
    exit 1
fi
echo "equiv: PASS"
