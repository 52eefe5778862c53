#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
build=${BUILD_DIR:-build/slice_rtl/unit}
mkdir -p "$build"
failures=0

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
command -v python3 >/dev/null || { echo "FAIL: python3 not found"; exit 1; }

compile() {
  local top=$1
  shift
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
      -Mdir "$build/$top" --top-module "$top" "$@" >"$build/$top.build.log" 2>&1; then
    echo "FAIL: $top does not build, see $build/$top.build.log"
    failures=$((failures + 1))
  fi
}

# A run passes when its last BENCH line is BENCH PASS and it prints no BENCH FAIL.
run() {
  local top=$1 name=$2
  shift 2
  local log="$build/$name.log"
  if [ ! -x "$build/$top/V$top" ]; then
    echo "FAIL: $name (no binary)"
    failures=$((failures + 1))
    return
  fi
  timeout 300 "$build/$top/V$top" "$@" >"$log" 2>&1
  if grep -q "BENCH FAIL" "$log" || [ "$(grep BENCH "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "FAIL: $name, see $log"
    failures=$((failures + 1))
  else
    echo "pass: $name ($(grep -v BENCH "$log" | grep -m1 -E 'checked|partials' || true))"
  fi
}

CELLS="rtl/clock_gate.sv models/cells/ICGx1_ASAP7_75t_R.sv"

# DSP ELEMENT
compile dsp_mac_tb rtl/dsp_mac.sv tests/unit/slice/dsp_mac_tb.sv
run dsp_mac_tb dsp_mac

# PAIR UNIT
if python3 tests/unit/slice/pair_vectors.py "$build/pair_vectors" 1; then
  compile pair_unit_tb rtl/tersoff_pkg.sv rtl/dsp_mac.sv $CELLS rtl/pair_unit.sv \
    rtl/sram_128x64.sv models/fakeram7_128x64.sv tests/unit/slice/pair_unit_tb.sv
  run pair_unit_tb pair_unit +vectors="$build/pair_vectors"
else
  echo "FAIL: pair vectors not written"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures slice unit test(s) failed"
  exit 1
fi
echo "PASS: slice unit tests"
