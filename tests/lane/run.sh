#!/bin/sh
# Lane test: directed run, mid-traffic reset run and an assertion check
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/lane/sim"
mkdir -p "$out"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module lane_tb --Mdir "$out/obj" -o lane_tb \
  "$root/rtl/oleron_pkg.sv" \
  "$root/macros/fakeregfile_64x64.sv" \
  "$root/tests/lane/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/oleron_clock_gate.sv" \
  "$root/rtl/oleron_regfile_bank.sv" \
  "$root/rtl/oleron_int_alu.sv" \
  "$root"/rtl/oleron_fma*.sv \
  "$root"/rtl/oleron_lane_*.sv \
  "$root/rtl/oleron_lane.sv" \
  "$root/tests/lane/lane_tb.sv" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/build.log"
  echo "lane test: build failed"
  exit 1
fi

"$out/obj/lane_tb" > "$out/run.log" 2>&1
status=$?
tail -3 "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/run.log" || grep -q "ERROR\|Assertion failed" "$out/run.log"; then
  echo "lane test: directed run failed"
  exit 1
fi

# The same plan with a reset in mid-traffic.
"$out/obj/lane_tb" +reset > "$out/reset.log" 2>&1
status=$?
tail -3 "$out/reset.log" | head -1
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/reset.log" || grep -q "ERROR\|Assertion failed" "$out/reset.log"; then
  echo "lane test: run with a reset in mid-traffic failed"
  exit 1
fi

# The same plan with one slot captured twice must trip the operand buffer assertion.
"$out/obj/lane_tb" +negative > "$out/negative.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "capture_after_select" "$out/negative.log"; then
  tail -3 "$out/negative.log"
  echo "lane test: the assertion did not fire on a slot captured twice"
  exit 1
fi

echo "lane test: pass"
