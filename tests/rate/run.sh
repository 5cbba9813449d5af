#!/bin/sh
# Runs the chained workload with the load and store buffers at 8 and at 24 entries.
set -e
cd "$(dirname "$0")/../.."

limit=95
status=0

figure() {
  awk '/^FIGURE chain_rate_pct/ {print $3}' "$1"
}

verdict() {
  grep -E '^BENCH (PASS|FAIL)' "$1" | tail -1
}

for depth in 8 24; do
  out=build/verif2/rate/depth$depth
  mkdir -p "$out"
  sed "s/parameter int LSB_DEPTH = [0-9]*;/parameter int LSB_DEPTH = $depth;/" rtl/oleron_pkg.sv > "$out/oleron_pkg.sv"
  grep -q "LSB_DEPTH = $depth;" "$out/oleron_pkg.sv"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    -Wno-ZERODLY --timescale 1ns/1ps -j 3 --top-module oleron_tb -Mdir "$out/obj" \
    "$out/oleron_pkg.sv" $(ls rtl/*.sv | grep -v oleron_pkg) macros/fakeregfile_64x64.sv \
    tests/top/icg_model.sv tb/oleron_tb.sv > "$out/build.log" 2>&1

  "$out/obj/Voleron_tb" +test=workload +seed=10 > "$out/workload.log" 2>&1 || true
  rate=$(figure "$out/workload.log")
  echo "LSB_DEPTH $depth: chain_rate_pct ${rate:-none}, $(verdict "$out/workload.log")"
  if [ -z "$rate" ] || [ "$(verdict "$out/workload.log")" != "BENCH PASS" ]; then
    status=1
  elif ! awk -v rate="$rate" -v limit="$limit" 'BEGIN { exit !(rate >= limit) }'; then
    status=1
  fi
done

# The chained loop on fixed registers (segment 4 of the review case) reads 100. The
# load/store unit pauses in its steady window until the load buffer is empty, and then
# once more for one cycle longer, which must cost the figure exactly that cycle more.
out=build/verif2/rate/depth8
window=4
pause_beat=192
busiest() {
  awk -v segment="$window" '$1 == "rate" && $3 == segment && $4 == "busiest" {print $5}' "$1"
}
for bubble in none 0 1; do
  if [ "$bubble" = none ]; then
    "$out/obj/Voleron_tb" +test=review +seed=4 > "$out/review_$bubble.log" 2>&1 || true
  else
    "$out/obj/Voleron_tb" +test=review +seed=4 +load_pause=$pause_beat +load_bubble=$bubble \
      > "$out/review_$bubble.log" 2>&1 || true
    grep -E '^load beat [0-9]+ paused' "$out/review_$bubble.log" || status=1
  fi
  [ "$(verdict "$out/review_$bubble.log")" = "BENCH PASS" ] || status=1
done
plain=$(busiest "$out/review_none.log")
paused=$(busiest "$out/review_0.log")
bubbled=$(busiest "$out/review_1.log")
echo "chained loop at LSB_DEPTH 8: ${plain:-none} undisturbed, ${paused:-none} after draining the load buffer, ${bubbled:-none} with one cycle more"
if [ -z "$plain" ] || [ -z "$paused" ] || [ -z "$bubbled" ]; then
  status=1
elif ! awk -v a="$plain" -v b="$paused" -v c="$bubbled" 'BEGIN { exit !(a > b && b > c) }'; then
  echo "the one-cycle bubble did not lower the figure"
  status=1
fi
exit $status
