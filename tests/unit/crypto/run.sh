#!/usr/bin/env bash
# Crypto unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${CRYPTO_BUILD_DIR:-$root/build/crypto}
jobs=${CRYPTO_JOBS:-2}
seed=${CRYPTO_SEED:-1}
passed=0
failed=0

mkdir -p "$out"

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

# check the reference model
echo "running the reference model self-test"
if python3 "$root/model/mie_ref.py" selftest > "$out/selftest.log" 2>&1 && grep -q " 0 failed$" "$out/selftest.log"; then
  pass "model self-test"
else
  fail "model self-test (see $out/selftest.log)"
fi

# generate vectors from the model
echo "generating vectors into $out"
vectors_ok=1
if ! python3 "$root/tests/unit/crypto/gen_vectors.py" "$out" > "$out/vectors.log" 2>&1; then
  vectors_ok=0
  fail "vector generation (see $out/vectors.log)"
fi

sources=(
  "$root/rtl/mie_pkg.sv"
  "$root/models/asap7_cells.v"
  "$root/rtl/lib/mie_clock_gate.sv"
  "$root/rtl/crypto/mie_gf64_mul.sv"
  "$root/rtl/crypto/mie_prince.sv"
  "$root/rtl/crypto/mie_hash.sv"
)

# build and run one bench: name, top, vector file, extra options
bench() {
  local name=$1
  local top=$2
  local vectors=$3
  shift 3
  local obj="$out/obj_$name"
  if [ "$vectors_ok" -ne 1 ]; then
    fail "$name (no vectors)"
    return
  fi
  echo "building $name"
  # The cell model's clock-gate latch is intended, so LATCH is not a fault here.
  if ! verilator --binary --timing --assert -Wno-LATCH -j "$jobs" --top-module "$top" "$@" \
      -Mdir "$obj" -o "$top" "${sources[@]}" "$root/tests/unit/crypto/$top.sv" > "$out/$name.build.log" 2>&1; then
    fail "$name (build, see $out/$name.build.log)"
    return
  fi
  echo "running $name"
  if "$obj/$top" +vectors="$out/$vectors" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
      > "$out/$name.log" 2>&1 && grep -q "^PASS " "$out/$name.log"; then
    grep -E "^(accepted|checked)" "$out/$name.log" | sed "s/^/  /"
    pass "$name"
  else
    grep -E "^ERROR|Fatal|%Error" "$out/$name.log" | head -5 | sed "s/^/  /"
    fail "$name (see $out/$name.log)"
  fi
}

bench gf64_mul tb_mie_gf64_mul mul_vectors.hex
bench prince tb_mie_prince prince_vectors.hex
for lanes in 1 2 3 4; do
  bench "hash_lanes$lanes" tb_mie_hash hash_vectors.hex -GLANES="$lanes"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
