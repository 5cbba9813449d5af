#!/usr/bin/env bash
# The checks that run on every landing; prints one line a check and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), log $log"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# signoff prints its verdict last; a partial run of passing checks exits 0
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@"
}

step setup make setup
step withdrawn-macro make test-withdrawn

# function checks of both levels beside the lane's flow
signoff run signoff/oleron_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/lane-function \
  > build/ci/lane-function.log 2>&1 &
lane_function=$!
signoff run signoff/oleron_vpu.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/top-function \
  > build/ci/top-function.log 2>&1 &
top_function=$!
step lane-place make lane-place
for name in lane-function top-function; do
  if [ "$name" = lane-function ]; then
    wait $lane_function
  else
    wait $top_function
  fi
  status=$?
  if [ "$status" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" build/ci/$name.log; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name, log build/ci/$name.log"
    grep -E "^(FAIL|ERROR)|^ +(fail|error)" build/ci/$name.log | head -n 15 | sed 's/^/      /'
  fi
done

# floorplan and scan targets, and the check's own bad input
step lane-floorplan-check make check-floorplan
step lane-floorplan-check-fails make test-floorplan

# constraints and taps on the placed lane, and on the top's netlist
signoff_step lane-early signoff/oleron_lane.toml --early build/flow/lane/place.odb -j 4 --out build/ci/lane-early
step lane-views make top-lane-views
step top-synth make top-synth TOP_LANE_LEF=build/flow/lane/placed/oleron_lane.lef \
  TOP_LANE_LIB=build/flow/lane/placed/oleron_lane.slow.lib TOP_LANE_FAST_LIB=build/flow/lane/placed/oleron_lane.fast.lib
signoff_step top-early signoff/oleron_vpu.toml --early build/flowtop/top/synth.v -D lane_views=build/flow/lane/placed \
  -j 4 --out build/ci/top-early

# the project's own measurements and unit tests
step latency sh tests/latency/run.sh
step rate sh tests/rate/run.sh
step loops sh tests/rate/loops.sh
step fma-unit sh tests/fma/run.sh
step lane-unit sh tests/lane/run.sh
step top-unit sh tests/top/run.sh

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
