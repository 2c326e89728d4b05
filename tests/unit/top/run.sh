#!/bin/sh
# Smoke tests of the top units
# Run from the repository root. Output goes to build/top2/unit.

set -u
out=build/top2/unit
mkdir -p "$out"

files="rtl/mie_pkg.sv
rtl/lib/mie_sram_256x64.sv
rtl/lib/mie_sram_256x256.sv
rtl/lib/mie_sync2.sv
rtl/lib/mie_reset_sync.sv
rtl/top/mie_top_fifo.sv
rtl/top/mie_top_secded_enc.sv
rtl/top/mie_top_secded_dec.sv
rtl/top/mie_top_reset.sv
rtl/top/mie_top_port.sv
rtl/top/mie_top_bank.sv
rtl/top/mie_top_rebase.sv
rtl/top/mie_top_regs.sv
rtl/top/mie_top_ahb.sv
rtl/top/mie_top_logic.sv
models/fakeram_256x64.v
models/fakeram7_256x256.v
tests/unit/top/mie_top_logic_tb.sv"

# build the bench
echo "building the bench in $out"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module mie_top_logic_tb \
    -Mdir "$out/obj" -o tb $files > "$out/build.log" 2>&1; then
  echo "FAIL the bench does not build, see $out/build.log"
  exit 1
fi

# run each test
status=0
for test in registers lookups rebase stress reset_core reset_fabric reset_sweep; do
  "$out/obj/tb" +test=$test > "$out/$test.log" 2>&1
  if [ "$(grep -c 'TEST PASS' "$out/$test.log")" = 1 ] && ! grep -q -E 'TEST FAIL|%Error|Assertion failed' "$out/$test.log"; then
    echo "pass $test"
  else
    echo "FAIL $test, see $out/$test.log"
    status=1
  fi
done

# run the random test from more seeds
for seed in 2 3 4 5; do
  "$out/obj/tb" +test=stress +seed=$seed > "$out/stress_$seed.log" 2>&1
  if [ "$(grep -c 'TEST PASS' "$out/stress_$seed.log")" = 1 ] && ! grep -q -E 'TEST FAIL|%Error|Assertion failed' "$out/stress_$seed.log"; then
    echo "pass stress, seed $seed"
  else
    echo "FAIL stress, seed $seed, see $out/stress_$seed.log"
    status=1
  fi
done

# run each test again in the four-state simulator
echo "$files" > "$out/files.f"
for test in registers lookups rebase stress reset_core reset_fabric reset_sweep; do
  tools/four_state_sim.sh mie_top_logic_tb 2 $files +test=$test > "$out/$test.four_state.log" 2>&1
  if [ "$(grep -c 'TEST PASS' "$out/$test.four_state.log")" = 1 ] && ! grep -q -E 'TEST FAIL|Error|Assertion failed' "$out/$test.four_state.log"; then
    echo "pass $test, four states"
  else
    echo "FAIL $test, four states, see $out/$test.four_state.log"
    status=1
  fi
done

# measure the counter-hit latency of the lookup test
echo "counter-hit latency"
if ! python3 scripts/counter_latency.py "$out/lookups.log"; then
  status=1
fi

# the latency script must fail on a hit over the limit and on a line it cannot read
for case in tests/cases/counter_latency_over_limit.txt tests/cases/counter_latency_unparsed.txt; do
  if python3 scripts/counter_latency.py "$case" > "$out/latency_case.log" 2>&1; then
    echo "FAIL the latency script passed $case"
    status=1
  else
    echo "pass the latency script fails on $case"
  fi
done

exit $status
