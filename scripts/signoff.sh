#!/usr/bin/env bash
# Full rebuild of both levels to GDS, the sign-off runs and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff-run
# The top's build folder; make passes TOP_DIR on to the flow's targets too.
top_dir=${TOP_DIR:-build/flowtop/top}
mkdir -p $out
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), log $log"
    tail -n 8 "$log" | sed 's/^/      /'
  fi
}

# Only SIGNOFF PASS passes; OPEN still has misses on the pending list.
signoff_level() {
  local config=$1
  local log=$2
  shift 2
  signoff run "$config" -j "${SIGNOFF_THREADS:-8}" --record "$@" > "$log.full" 2>&1
  tail -n 40 "$log.full"
  grep -q "^SIGNOFF PASS" "$log.full"
}

# layouts and views
step lane-build make lane-gds lane-views
step top-build make top-gds top-views

# sign-off of each level, the lane first
step lane-signoff signoff_level signoff/oleron_lane.toml $out/lane-signoff
step top-signoff signoff_level signoff/oleron_vpu.toml $out/top-signoff -D top_dir=$top_dir

# the project's own checks
step flat-timing make flat-timing
step scan-lane make scan-lane
step scan-top make scan-top
step figures make figures
step latency sh tests/latency/run.sh
step rate sh tests/rate/run.sh
step four-state sh tests/top/run.sh

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "signoff run: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
