#!/bin/sh
# Measures the two architectural latencies on the RTL and compares them with the model's.
set -e
cd "$(dirname "$0")/../.."

out=build/verif2/latency
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  -Wno-ZERODLY --timescale 1ns/1ps -j 3 --top-module latency_tb -Mdir "$out/obj" \
  rtl/oleron_pkg.sv $(ls rtl/*.sv | grep -v oleron_pkg) macros/fakeregfile_64x64.sv \
  tests/top/icg_model.sv tb/oleron_tb.sv tests/latency/latency_tb.sv > "$out/build.log" 2>&1

issue_model=$(python3 model/oleron_model.py --latencies | awk '/issue_to_operands/ {print $3}')
read_model=$(python3 model/oleron_model.py --latencies | awk '/write_to_dependent_read/ {print $3}')

# the specification's limit on both latencies
limit=4

status=0
read_count=0
issue_worst=0
read_worst=0
for run in "review 1" "random3 2" "workload 3" "vl 4" "random1 5" "chain_store 6" "chain_stress 7"; do
  set -- $run
  log="$out/$1.log"
  "$out/obj/Vlatency_tb" +test="$1" +seed="$2" > "$log" 2>&1 || true
  issue=$(awk '/^LATENCY issue_to_operands measured/ {print $4}' "$log")
  read=$(awk '/^LATENCY write_to_dependent_read measured/ {print $4}' "$log")
  reads=$(awk '/^LATENCY write_to_dependent_read measured/ {print $8}' "$log")
  read_count=$((read_count + ${reads:-0}))
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  echo "$1: issue to operands $issue, write to dependent read $read over ${reads:-0} reads, $verdict"
  grep -E '^LATENCY partial' "$log"
  grep -E '^LATENCY (issue_to_operands|write_to_dependent_read) [0-9]+ at|^LATENCY ERROR' "$log" | head -5
  over=$(grep -c -E '^LATENCY write_to_dependent_read [0-9]+ at' "$log" || true)
  [ "$over" -eq 0 ] || echo "$1: over the limit on $over chained reads"
  if [ -z "$issue" ] || [ -z "$read" ]; then
    status=1
    continue
  fi
  [ "$issue" -gt "$issue_worst" ] && issue_worst=$issue
  [ "$read" -gt "$read_worst" ] && read_worst=$read
  grep -q '^LATENCY FAIL' "$log" && status=1
  [ "$verdict" = "BENCH PASS" ] || status=1
done

echo "issue to operands at the pipe inputs: measured $issue_worst, model $issue_model"
echo "producer write to dependent read: measured $read_worst, model $read_model"
[ "$read_count" -gt 0 ] || status=1
[ "$issue_worst" -le "$issue_model" ] || status=1
[ "$read_worst" -le "$read_model" ] || status=1
[ "$issue_worst" -le "$limit" ] || status=1
[ "$read_worst" -le "$limit" ] || status=1
exit $status
