#!/usr/bin/env bash
# Full rebuild of both levels to GDS, the sign-off runs and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff-run
# The top's build folder; make passes TOP_DIR on to the flow's targets too.
top_dir=${TOP_DIR:-build/flowtop/top}
mkdir -p $out
rm -f $out/*.result
start_all=$SECONDS

# Each step leaves one result line, since steps run side by side.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)" | tee $out/$name.result
  else
    echo "FAIL  $name ($((SECONDS - start)) s), log $log" | tee $out/$name.result
    tail -n 8 "$log" | sed 's/^/      /'
  fi
}

# Only SIGNOFF PASS passes; OPEN still has misses on the pending list.
signoff_level() {
  local config=$1
  local log=$2
  local threads=$3
  shift 3
  signoff run "$config" -j "$threads" --record "$@" > "$log.full" 2>&1
  tail -n 40 "$log.full"
  grep -q "^SIGNOFF PASS" "$log.full"
}

# The machine has 15 cores. Both levels' flows run at 8 threads, and the top's
# detailed route and ECO passes at 14, by which time the lane's sign-off and scan
# have ended
# (results repeat only at a fixed count); the steps beside them take the rest.

# RTL simulations beside the lane's build, 3 threads each
step latency sh tests/latency/run.sh &
step rate sh tests/rate/run.sh &
step loops sh tests/rate/loops.sh &
step four-state sh tests/top/run.sh &
step lane-build make lane-gds lane-views
wait

# the lane's sign-off and scan beside the top's build
step lane-signoff signoff_level signoff/oleron_lane.toml $out/lane-signoff 4 &
step scan-lane make scan-lane &
step top-build make top-gds top-views
wait

# the top's sign-off beside flat timing, scan, figures and the hand-off, which
# take up to 6 threads
step top-signoff signoff_level signoff/oleron_vpu.toml $out/top-signoff 8 -D top_dir=$top_dir &
{
  step flat-timing make flat-timing FLAT_JOBS=3
  step scan-top make scan-top
  step figures make figures
  step handoff make handoff FLOW_THREADS=4
} &
wait

steps=(latency rate loops four-state lane-build lane-signoff scan-lane top-build top-signoff flat-timing
  scan-top figures handoff)
passed=0
failures=()
for name in "${steps[@]}"; do
  if grep -q "^pass" $out/$name.result 2> /dev/null; then
    passed=$((passed + 1))
  else
    failures+=("$name")
  fi
done
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "signoff run: $passed passed, ${#failures[@]} failed, $((SECONDS - start_all)) s"
[ ${#failures[@]} -eq 0 ]
