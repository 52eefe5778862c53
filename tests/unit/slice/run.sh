#!/usr/bin/env bash
# JOBS sets the build jobs (4).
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
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "${JOBS:-4}" \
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

run_slice() {
  local lanes=$1 case=$2 feed=$3 stall=$4
  local name="force_slice lanes=$lanes $case $feed stall=$stall"
  local log="$build/lanes$lanes/${case}_${feed}_$stall.log"
  timeout 300 "$build/lanes$lanes/force_slice_tb/Vforce_slice_tb" +case="tests/cases/$case" +slice="$feed" \
    +stall="$stall" >"$log" 2>&1
  if grep -q -E "BENCH FAIL|%Error" "$log" || [ "$(grep BENCH "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "FAIL: $name, see $log"
    failures=$((failures + 1))
  else
    echo "pass: $name ($(grep -m1 'partials checked' "$log" | sed 's/.*: //'))"
  fi
}

# The slice's drain with partial_ready held high, against the force stream's rate.
run_slice_drain() {
  local lanes=$1 case=$2 feed=$3
  local name="force_slice drain rate lanes=$lanes $case $feed"
  local log="$build/lanes$lanes/${case}_${feed}_drain.log"
  timeout 300 "$build/lanes$lanes/force_slice_tb/Vforce_slice_tb" +case="tests/cases/$case" +slice="$feed" \
    +stall=0 +drain_rate=1 >"$log" 2>&1
  if grep -q -E "BENCH FAIL|%Error" "$log" || [ "$(grep BENCH "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "FAIL: $name, see $log"
    failures=$((failures + 1))
  else
    echo "pass: $name ($(grep -m1 'measured: frame' "$log" | sed 's/measured: //'))"
  fi
}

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

# WHOLE SLICE
# Every feed of the small cases and one feed of the workload, at both lane counts, with and
# without back-pressure on both ports.
SLICE="rtl/dsp_mac.sv $CELLS rtl/sram_128x64.sv rtl/sram_256x32.sv rtl/sram_256x128.sv \
  models/fakeram7_128x64.sv models/fakeram7_256x32.sv models/fakeram_256x128.sv \
  rtl/pair_unit.sv rtl/bond_order_unit.sv rtl/pair_vector_store.sv rtl/register_sets.sv rtl/angular_table.sv \
  rtl/triplet_lane.sv rtl/zeta_accumulator.sv rtl/force_accumulator.sv rtl/slice_control.sv rtl/force_slice.sv"
for lanes in 2 1; do
  top_build="$build/lanes$lanes"
  mkdir -p "$top_build"
  if verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "${JOBS:-4}" -Mdir "$top_build/force_slice_tb" \
      --top-module force_slice_tb rtl/tersoff_pkg.sv rtl/lanes$lanes/lane_count_pkg.sv $SLICE \
      tests/unit/slice/force_slice_tb.sv \
      >"$top_build/build.log" 2>&1; then
    for case in pair_only small edges clustered; do
      for feed in sw nw se ne; do
        run_slice $lanes $case $feed 0
      done
    done
    run_slice $lanes workload_256 sw 0
    run_slice $lanes small ne 30
    run_slice $lanes edges sw 30
    run_slice_drain $lanes workload_256 sw
    run_slice_drain $lanes small ne
  else
    echo "FAIL: force_slice_tb at $lanes lanes does not build, see $top_build/build.log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures slice unit test(s) failed"
  exit 1
fi
echo "PASS: slice unit tests"
