#!/bin/sh
# Runs the loops on fixed registers at LSB_DEPTH 24 and 8 and holds each to its own
# limit, the specification's chained rate of 95 or its floor of 94.12 for these loops.
set -e
cd "$(dirname "$0")/../.."

out=${LOOPS_OUT:-build/verif2/loops}
# limit in percent and loop, in the order of the loops case
loops="95 vld v8; vfmadd v30 = v8 * v16 + v30; vadd v1 = v30 + v11; vst v1
95 vld v4; vfmadd v8 = v4 * v2 + v26; vadd v18 = v8 + v8; vst v18
95 vld v20; vadd v24 = v20 + v29; vfmadd v6 = v24 * v24 + v0; vst v6
95 vadd v15 = v19 + v4; vfmadd v12 = v15 * v13 + v29
95 vadd v5 = v24 + v18; vfmadd v10 = v5 * v21 + v29
95 vadd v24 = v20 + v29; vfmadd v6 = v24 * v8 + v0
95 vld v26; vadd v10 = v26 + v7; vfmadd v30 = v10 * v16 + v17; vst v30
95 vld v8; vadd v1 = v8 + v22; vfmadd v21 = v1 * v27 + v16; vst v21
95 vld v25; vfmadd v15 = v25 * v20 + v11; vadd v31 = v15 + v23; vst v31
95 vadd v30 = v27 + v3; vfmadd v6 = v30 * v22 + v6
95 vadd v1 = v22 + v30; vfmadd v25 = v1 * v25 + v17
94.12 vld v4; vfmadd v2 = v4 * v13 + v5; vadd v14 = v2 + v18; vst v14
94.12 vld v4; vfmadd v1 = v4 * v20 + v13; vadd v5 = v1 + v16; vst v5
94.12 vld v9; vfmadd v22 = v9 * v24 + v18; vadd v2 = v22 + v28; vst v2
94.12 vld v0; vadd v29 = v0 + v27; vfmadd v9 = v29 * v21 + v13; vst v9
94.12 vld v27; vfmadd v25 = v27 * v19 + v25; vadd v21 = v25 + v17; vst v21
94.12 vld v21; vadd v2 = v21 + v26; vfmadd v16 = v2 * v18 + v26; vst v16
95 vadd v30 = v26 + v27; vfmadd v13 = v30 * v4 + v15
95 vld v19; vadd v27 = v19 + v25; vfmadd v11 = v27 * v19 + v27; vst v11"
count=$(echo "$loops" | wc -l)
status=0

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
  echo "$loops" | awk -v depth="$depth" -v rates="$build/rates.txt" '
    {
      limit = $1
      loop = $0
      sub(/^[^ ]+ /, "", loop)
      rate = "none"
      if ((getline line < rates) > 0) rate = line
      if (rate == "none") mark = "missing"
      else if (rate !~ /^[0-9]+\.[0-9][0-9]$/) mark = "unparsed"
      else if (rate + 0 >= limit + 0) mark = "met"
      else mark = "below"
      if (mark != "met") miss = 1
      printf "LSB_DEPTH %s loop %d: %s pct against %s, %s (%s)\n", depth, NR, rate, limit, mark, loop
    }
    END { exit miss }' || status=1
  echo "LSB_DEPTH $depth: ${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
