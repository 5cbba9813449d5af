#!/bin/sh
# Runs the loops on fixed registers at LSB_DEPTH 24 and 8 and holds each to the
# specification's chained rate.
set -e
cd "$(dirname "$0")/../.."

out=${LOOPS_OUT:-build/verif2/loops}
limit=95
loops="vld v8; vfmadd v30 = v8 * v16 + v30; vadd v1 = v30 + v11; vst v1
vld v4; vfmadd v8 = v4 * v2 + v26; vadd v18 = v8 + v8; vst v18
vld v20; vadd v24 = v20 + v29; vfmadd v6 = v24 * v24 + v0; vst v6
vadd v15 = v19 + v4; vfmadd v12 = v15 * v13 + v29
vadd v5 = v24 + v18; vfmadd v10 = v5 * v21 + v29
vadd v24 = v20 + v29; vfmadd v6 = v24 * v8 + v0
vld v26; vadd v10 = v26 + v7; vfmadd v30 = v10 * v16 + v17; vst v30
vld v8; vadd v1 = v8 + v22; vfmadd v21 = v1 * v27 + v16; vst v21
vld v25; vfmadd v15 = v25 * v20 + v11; vadd v31 = v15 + v23; vst v31
vadd v30 = v27 + v3; vfmadd v6 = v30 * v22 + v6
vadd v1 = v22 + v30; vfmadd v25 = v1 * v25 + v17"
count=$(echo "$loops" | wc -l)
status=0

echo "limit: every loop at least $limit pct of one instruction per 32 cycles"
for depth in 24 8; do
  build=$out/depth$depth
  mkdir -p "$build"
  sed "s/parameter int LSB_DEPTH = [0-9]*;/parameter int LSB_DEPTH = $depth;/" rtl/oleron_pkg.sv > "$build/oleron_pkg.sv"
  grep -q "LSB_DEPTH = $depth;" "$build/oleron_pkg.sv"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    -Wno-ZERODLY --timescale 1ns/1ps -j 3 --top-module oleron_tb -Mdir "$build/obj" \
    "$build/oleron_pkg.sv" $(ls rtl/*.sv | grep -v oleron_pkg) macros/fakeregfile_64x64.sv \
    tests/top/icg_model.sv tb/oleron_tb.sv > "$build/build.log" 2>&1

  log=$build/loops.log
  "$build/obj/Voleron_tb" +test=loops +seed=12 > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)

  # the rate segments in case order, one busiest line each
  awk '$1 == "rate" && $4 == "busiest" {print $5}' "$log" > "$build/rates.txt"
  if [ "$(wc -l < "$build/rates.txt")" -ne "$count" ]; then
    echo "LSB_DEPTH $depth: $(wc -l < "$build/rates.txt") rate figures in $log, expected $count"
    status=1
  fi
  index=0
  echo "$loops" | while IFS= read -r loop; do
    index=$((index + 1))
    rate=$(sed -n "${index}p" "$build/rates.txt")
    if [ -z "$rate" ]; then
      mark="missing"
    elif awk -v rate="$rate" -v limit="$limit" 'BEGIN { exit !(rate >= limit) }'; then
      mark="met"
    else
      mark="below"
    fi
    echo "LSB_DEPTH $depth loop $index: ${rate:-none} pct, $mark ($loop)"
  done
  if awk -v limit="$limit" '$1 < limit {low = 1} END {exit !low}' "$build/rates.txt"; then
    status=1
  fi
  echo "LSB_DEPTH $depth: ${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
