#!/usr/bin/env bash
# Runs the landing checks and ends with one line 'N passed, N failed'.
# A step that fails while its key stands in signoff/pending counts as a listed miss.
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status
started=$SECONDS

# A key is listed when a row of signoff/pending starts with it.
listed_key() {
  [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

# Each step leaves its exit status and seconds in KEY.status; the summary reads them once every lane has ended.
step() {
  local key=$1
  shift
  local start=$SECONDS
  echo "== $key: $*"
  "$@" >"$LOGS/$key.log" 2>&1
  echo "$? $((SECONDS - start))" >"$LOGS/$key.status"
}

# lane CPUS COMMAND...: the command in the background on those cores alone, its steps one after another
lane() {
  local cpus=$1
  shift
  ( taskset -cp "$cpus" "$BASHPID" >/dev/null && "$@" ) &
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

# CORES
# The tile's function checks keep cores 0-6 throughout. The flow has 7-14 at eight threads, as the sign-off
# target builds it. Once it has ended, the slice's function checks take 7-11, the early sign-off runs and the
# two-lane tile's bench 12-13, and the equivalence jobs, the floorplan and the own checks 14. Make targets are
# given the same cores, since they pin their tools themselves.
FUNCTION_CHECKS=lock,design,bench,mutants,coverage

# MODEL, UNIT TESTS AND THE TILE'S FUNCTION CHECKS
model_and_tile() {
  step model-cases python3 model/make_cases.py --check
  step model-gradient python3 model/check_gradient.py
  step model-gradient-bad expect_fail python3 model/check_gradient.py --drop-radial
  step model-ranges-bad expect_fail python3 model/check_gradient.py --narrow-kappa
  step unit-library bash tests/unit/run.sh
  step unit-slice bash tests/unit/slice/run.sh
  step unit-top bash tests/unit/top/run.sh
  step signoff-function-tile signoff_run build/ci/signoff_tile signoff/tile.toml -j 7 --only $FUNCTION_CHECKS
}

# FLOW AT FULL SIZE, THEN ALL THAT READS IT
flow_and_after() {
  step flow-slice make slice-route slice-views CPUS=7-14 THREADS=8
  step flow-tile make tile-route CPUS=7-14 THREADS=8
  lane 7-11 step signoff-function-slice signoff_run build/ci/signoff_slice signoff/slice.toml -j 5 \
    --only $FUNCTION_CHECKS
  lane 12-13 early_and_two_lane
  lane 14 placed_and_routed
  wait
}

# EARLY SIGN-OFF ON THE PLACED LEVELS, THEN THE TWO-LANE TILE'S BENCH
# The two-lane tile has no layout yet, so only its design and bench checks run.
early_and_two_lane() {
  step early-slice signoff_run build/ci/early_slice signoff/slice.toml -j 2 --early build/slice/3_place.def
  step early-tile signoff_run build/ci/early_tile signoff/tile.toml -j 2 --early build/tile/3_place.def
  step bench-tile-two-lane signoff_run build/ci/bench_tile_two_lane signoff/tile_two_lane.toml -j 2 \
    --only design,bench
}

# EQUIVALENCE, FLOORPLAN AND OWN CHECKS, EACH CHECK ON ITS BAD INPUT
# The routed slice is proved through its placed netlist, which the same target proves against the RTL. The
# make targets run one after another, since the equivalence jobs share one results file and the others
# refresh the stages' fingerprints.
placed_and_routed() {
  local cores="CPUS=14 THREADS=1"
  step equivalence-slice make equivalence-slice EQUIVALENCE_STAGE=final $cores
  step equivalence-tile make equivalence-tile EQUIVALENCE_STAGE=final $cores
  step equivalence-bad expect_fail make equivalence-slice-bad $cores
  step equivalence-tile-bad expect_fail make equivalence-tile-bad EQUIVALENCE_STAGE=final $cores
  step equivalence-routed-bad expect_fail make equivalence-slice-routed-bad $cores
  step floorplan make check-floorplan $cores
  step floorplan-bad make check-floorplan-bad $cores
  step slvt-share make check-slvt $cores
  step four-state make check-fourstate $cores
  step scan-shift make check-scan-shift $cores
  step own-checks-bad make check-bad $cores
}

lane 0-6 model_and_tile
lane 7-14 flow_and_after
wait

# SUMMARY
# Every step in a fixed order, whichever lane ran it; a step without a status did not run and fails, and a
# status that the list lacks is counted after it.
keys=(model-cases model-gradient model-gradient-bad model-ranges-bad unit-library unit-slice unit-top signoff-function-tile
  signoff-function-slice flow-slice flow-tile early-slice early-tile bench-tile-two-lane equivalence-slice
  equivalence-tile equivalence-bad equivalence-tile-bad equivalence-routed-bad floorplan floorplan-bad slvt-share four-state scan-shift
  own-checks-bad)
for file in "$LOGS"/*.status; do
  [ -e "$file" ] || continue
  key=$(basename "$file" .status)
  [[ " ${keys[*]} " == *" $key "* ]] || keys+=("$key")
done

passed=0
failed=0
listed=0
summary=()
for key in "${keys[@]}"; do
  log="$LOGS/$key.log"
  if [ -f "$LOGS/$key.status" ]; then
    read -r status seconds <"$LOGS/$key.status"
    took="$seconds s"
  else
    status=1
    took="did not run"
  fi
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    summary+=("pass    $key ($took)")
  elif listed_key "$key"; then
    listed=$((listed + 1))
    summary+=("listed  $key ($took), see $log")
  else
    failed=$((failed + 1))
    summary+=("FAIL    $key ($took), see $log")
    echo "-- $key"
    [ -f "$log" ] && tail -20 "$log"
  fi
done

echo
printf '%s\n' "${summary[@]}"
echo "all lanes ended after $((SECONDS - started)) s"
echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
