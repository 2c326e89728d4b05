#!/usr/bin/env bash
# Partition smoke runs

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${PC_BUILD_DIR:-$root/build/pc_rtl}
jobs=${PC_JOBS:-2}
passed=0
failed=0

mkdir -p "$out"
cd "$root" || exit 1

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

sources=(rtl/mie_pkg.sv rtl/lib/*.sv models/*.v rtl/crypto/*.sv rtl/pc/*.sv)
vectors=$out/pc_vectors.hex

# make the reference vectors
echo "writing reference vectors"
if python3 tests/unit/pc/gen_vectors.py "$vectors" > "$out/vectors.log" 2>&1; then
  pass "reference vectors"
else
  fail "reference vectors (see $out/vectors.log)"
fi

# elaborate the partition for synthesis
echo "elaborating the partition with Yosys"
if TMPDIR=/tmp timeout 600 yosys -q -p "read_slang ${sources[*]} --top mie_pc; hierarchy -top mie_pc" \
     > "$out/elaborate.log" 2>&1; then
  pass "Yosys elaboration"
else
  fail "Yosys elaboration (see $out/elaborate.log)"
fi

# build the bench
echo "building the bench with Verilator"
if verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-WIDTH -Wno-LATCH --top-module tb_mie_pc \
     -Mdir "$out/verilator" "${sources[@]}" tests/unit/pc/tb_mie_pc.sv > "$out/build.log" 2>&1; then
  pass "Verilator build"
else
  fail "Verilator build (see $out/build.log)"
fi

# run each setting
run() {
  local name=$1
  shift
  echo "running $name"
  if timeout 120 "$out/verilator/Vtb_mie_pc" +vectors="$vectors" "$@" > "$out/$name.log" 2>&1 \
       && tail -n 20 "$out/$name.log" | grep -q "^PC SMOKE PASS$"; then
    pass "$name"
  else
    fail "$name (see $out/$name.log)"
  fi
}

run smoke
run backpressure +stall=30 +seed=2
run short_latency +latency=1 +stall=10 +seed=3
run long_latency +latency=60 +stall=20 +seed=4

# four-state run in the project simulator
echo "running the four-state simulation"
if timeout 600 tools/four_state_sim.sh tb_mie_pc "$jobs" "${sources[@]}" \
     tests/unit/pc/tb_mie_pc.sv +vectors="$vectors" > "$out/four_state.log" 2>&1 \
     && tail -n 20 "$out/four_state.log" | grep -q "^PC SMOKE PASS$"; then
  pass "four-state smoke"
else
  fail "four-state smoke (see $out/four_state.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
