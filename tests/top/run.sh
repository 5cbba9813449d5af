#!/bin/sh
# Smoke, four-state and store reset tests of oleron_vpu with its lanes
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/top/smoke"
mkdir -p "$build"

sources="$root/rtl/oleron_pkg.sv $(ls "$root"/rtl/*.sv | grep -v oleron_pkg.sv) $root/macros/fakeregfile_64x64.sv"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --assert --top-module top_smoke_tb -Mdir "$build" -o top_smoke \
  -I"$root/rtl" $sources "$root/tests/top/icg_model.sv" "$root/tests/top/top_smoke_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/top_smoke" | tee "$build/run.log"
grep -q "^PASS top smoke" "$build/run.log"

# the reset path check fails once a reset flop is forced high
for broken in reset_path unit_reset; do
  "$build/top_smoke" +break_$broken > "$build/run_$broken.log"
  if grep -q "^PASS" "$build/run_$broken.log" || ! grep -q "^FAIL top smoke: lane rst_n" "$build/run_$broken.log"; then
    echo "FAIL: the reset path check did not fail with +break_$broken"
    exit 1
  fi
  echo "reset path check fails as it should with +break_$broken"
done

# four-state check of the control outputs after reset
iverilog -g2012 -gsupported-assertions -o "$build/xcheck.vvp" -I"$root/rtl" $sources \
  "$root/tests/top/icg_model.sv" "$root/tests/top/top_xcheck_tb.sv" > "$build/xcheck_build.log" 2>&1 \
  || { tail -20 "$build/xcheck_build.log"; exit 1; }
vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"
grep -q "^PASS top four-state check" "$build/xcheck.log"

# the reset sweep, which ends with stores cut by a reset that the load/store unit
# enters in the cycle of the fall, at both ends of the LSB_DEPTH range
status=0
for depth in 24 8; do
  out="$root/build/top/reset_store/depth$depth"
  mkdir -p "$out"
  sed "s/parameter int LSB_DEPTH = [0-9]*;/parameter int LSB_DEPTH = $depth;/" "$root/rtl/oleron_pkg.sv" > "$out/oleron_pkg.sv"
  grep -q "LSB_DEPTH = $depth;" "$out/oleron_pkg.sv"

  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    -Wno-ZERODLY --timescale 1ns/1ps --top-module oleron_tb -Mdir "$out/obj" \
    "$out/oleron_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v oleron_pkg.sv) "$root/macros/fakeregfile_64x64.sv" \
    "$root/tests/top/icg_model.sv" "$root/tb/oleron_tb.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

  (cd "$root" && "$out/obj/Voleron_tb" +test=reset_sweep +seed=8) > "$out/run.log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/run.log" | tail -1)
  grep -E '^ERROR' "$out/run.log" | sed "s/^/LSB_DEPTH $depth: /"
  echo "LSB_DEPTH $depth reset_sweep: ${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
