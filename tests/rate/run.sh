#!/bin/sh
# Runs the chained workload with the load and store buffers at 8 and at 24 entries.
set -e
cd "$(dirname "$0")/../.."

limit=95
status=0
for depth in 8 24; do
  out=build/verif/rate/depth$depth
  mkdir -p "$out"
  sed "s/parameter int LSB_DEPTH = [0-9]*;/parameter int LSB_DEPTH = $depth;/" rtl/oleron_pkg.sv > "$out/oleron_pkg.sv"
  grep -q "LSB_DEPTH = $depth;" "$out/oleron_pkg.sv"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    -Wno-ZERODLY --timescale 1ns/1ps -j 3 --top-module oleron_tb -Mdir "$out/obj" \
    "$out/oleron_pkg.sv" $(ls rtl/*.sv | grep -v oleron_pkg) macros/fakeregfile_64x64.sv \
    tests/top/icg_model.sv tb/oleron_tb.sv > "$out/build.log" 2>&1

  "$out/obj/Voleron_tb" +test=workload +seed=1 > "$out/workload.log" 2>&1 || true
  rate=$(awk '/^FIGURE chain_rate_pct/ {print $3}' "$out/workload.log")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/workload.log" | tail -1)
  echo "LSB_DEPTH $depth: chain_rate_pct ${rate:-none}, $verdict"
  if [ -z "$rate" ] || [ "$verdict" != "BENCH PASS" ]; then
    status=1
  elif ! awk -v rate="$rate" -v limit="$limit" 'BEGIN { exit !(rate >= limit) }'; then
    status=1
  fi
done
exit $status
