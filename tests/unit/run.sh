#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/library/unit}
mkdir -p "$build"
failures=0

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

# BUILD
compile() {
  local top=$1
  shift
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
      -Mdir "$build/$top" --top-module "$top" "$@" >"$build/$top.build.log" 2>&1; then
    echo "FAIL: $top does not build, see $build/$top.build.log"
    failures=$((failures + 1))
  fi
}

compile sram_model_tb tests/unit/sram_model_tb.sv tests/unit/sram_checker.sv \
  rtl/sram_256x256.sv rtl/sram_2048x39.sv rtl/sram_256x32.sv rtl/sram_128x64.sv rtl/sram_256x128.sv \
  models/fakeram7_256x256.sv models/fakeram7_2048x39.sv models/fakeram7_256x32.sv \
  models/fakeram7_128x64.sv models/fakeram_256x128.sv
compile pll_model_tb tests/unit/pll_model_tb.sv models/tile_pll_model.sv
compile clock_reset_tb tests/unit/clock_reset_tb.sv rtl/reset_sync.sv rtl/sync_cell.sv \
  rtl/clock_gate.sv rtl/clock_mux.sv models/cells/*.sv

# RUNS
# expect: pass (exit 0, last line BENCH PASS) or fail (BENCH FAIL or an error, and the
# given text in the log)
run() {
  local top=$1 expect=$2 text=$3
  shift 3
  local name="$top${1:+ $*}"
  local log="$build/$top${1:+_${1#+}}.log"
  local binary="$build/$top/V$top"
  if [ ! -x "$binary" ]; then
    echo "FAIL: $name (no binary)"
    failures=$((failures + 1))
    return
  fi
  timeout 60 "$binary" "$@" >"$log" 2>&1
  local status=$?
  local last
  last=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -n 1)
  if [ "$expect" = pass ] && [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass: $name"
  elif [ "$expect" = fail ] && { [ $status -ne 0 ] || [ "${last%%:*}" = "BENCH FAIL" ]; } \
      && [ $status -ne 124 ] && grep -q -- "$text" "$log"; then
    echo "pass: $name fails as it must"
  else
    echo "FAIL: $name (exit $status, expected to $expect), see $log"
    failures=$((failures + 1))
  fi
}

run sram_model_tb pass ""
run sram_model_tb fail "expected" +bad
run pll_model_tb pass ""
run pll_model_tb fail "expected 19" +bad
run pll_model_tb fail "divider inputs changed while enabled" +change_divider
run clock_reset_tb pass ""
run clock_reset_tb fail "expected 1" +bad

if [ $failures -ne 0 ]; then
  echo "$failures unit test(s) failed"
  exit 1
fi
echo "all unit tests passed"
