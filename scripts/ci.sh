#!/usr/bin/env bash
# Runs the landing checks in order and ends with one line 'N passed, N failed'.
# A step that fails while its key stands in signoff/pending counts as a listed miss.
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
listed=0
summary=()

# A key is listed when a row of signoff/pending starts with it.
listed_key() {
  [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

step() {
  local key=$1
  shift
  local log="$LOGS/$key.log"
  local start=$SECONDS
  echo "== $key: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    summary+=("pass    $key ($((SECONDS - start)) s)")
  elif listed_key "$key"; then
    listed=$((listed + 1))
    summary+=("listed  $key ($((SECONDS - start)) s), see $log")
  else
    failed=$((failed + 1))
    summary+=("FAIL    $key ($((SECONDS - start)) s), see $log")
    tail -20 "$log"
  fi
}

# Steps that run side by side: each writes its exit status, and collect waits for them all.
declare -A started
step_async() {
  local key=$1
  shift
  echo "== $key (side by side): $*"
  started[$key]=$SECONDS
  ( "$@" >"$LOGS/$key.log" 2>&1; echo $? >"$LOGS/$key.status" ) &
}

collect() {
  wait
  local key status
  for key in "$@"; do
    status=$(cat "$LOGS/$key.status" 2>/dev/null || echo 1)
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      summary+=("pass    $key ($((SECONDS - started[$key])) s)")
    elif listed_key "$key"; then
      listed=$((listed + 1))
      summary+=("listed  $key, see $LOGS/$key.log")
    else
      failed=$((failed + 1))
      summary+=("FAIL    $key, see $LOGS/$key.log")
      tail -20 "$LOGS/$key.log"
    fi
  done
}

# The command must fail: a check seen to fail on a bad input.
expect_fail() {
  if "$@"; then
    echo "expected a failure, got a pass: $*"
    return 1
  fi
  return 0
}

# signoff exits 0 on PASS, OPEN and PARTIAL; OPEN means every failure is pending.
signoff_run() {
  local out=$1
  shift
  signoff run "$@" --out "$out"
}

# MODEL
step model-cases python3 model/make_cases.py --check
step model-gradient python3 model/check_gradient.py
step model-gradient-bad expect_fail python3 model/check_gradient.py --drop-radial

# UNIT TESTS
step unit-library bash tests/unit/run.sh
step unit-slice bash tests/unit/slice/run.sh
step unit-top bash tests/unit/top/run.sh

# FUNCTION: LOCK, DESIGN, BENCH, MUTANTS AND COVERAGE
# The two levels share the tile's bench, so they run side by side on half the cores each.
step_async signoff-function-slice signoff_run build/ci/signoff_slice signoff/slice.toml -j 7 --only lock,design,bench,mutants,coverage
step_async signoff-function-tile signoff_run build/ci/signoff_tile signoff/tile.toml -j 7 --only lock,design,bench,mutants,coverage
collect signoff-function-slice signoff-function-tile

# FLOW AT FULL SIZE
step flow-slice make slice-route slice-views
step flow-tile make tile-route
step early-slice signoff_run build/ci/early_slice signoff/slice.toml --early build/slice/3_place.def
step early-tile signoff_run build/ci/early_tile signoff/tile.toml --early build/tile/3_place.def
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad

# OWN CHECKS ON THE PLACED LEVELS, AND EACH CHECK ON ITS BAD INPUT
step slvt-share make check-slvt
step four-state make check-fourstate
step scan-shift make check-scan-shift
step own-checks-bad make check-bad

# EQUIVALENCE OF THE LAST NETLISTS
# The routed slice is proved through its placed netlist, which the same target proves against the RTL.
step equivalence-slice make equivalence-slice EQUIVALENCE_STAGE=final
step equivalence-tile make equivalence-tile EQUIVALENCE_STAGE=final
step equivalence-bad expect_fail make equivalence-slice-bad
step equivalence-routed-bad expect_fail make equivalence-slice-routed-bad

echo
printf '%s\n' "${summary[@]}"
echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
