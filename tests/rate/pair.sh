#!/bin/sh
# Runs the INT to FMA pair case and prints its chained rate per stream.
set -e
cd "$(dirname "$0")/../.."

out=${PAIR_OUT:-build/verif2/pair}
depth=24
limit=95
mkdir -p "$out"
sed "s/parameter int LSB_DEPTH = [0-9]*;/parameter int LSB_DEPTH = $depth;/" rtl/oleron_pkg.sv > "$out/oleron_pkg.sv"
grep -q "LSB_DEPTH = $depth;" "$out/oleron_pkg.sv"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  -Wno-ZERODLY --timescale 1ns/1ps -j 3 --top-module oleron_tb -Mdir "$out/obj" \
  "$out/oleron_pkg.sv" $(ls rtl/*.sv | grep -v oleron_pkg) macros/fakeregfile_64x64.sv \
  tests/top/icg_model.sv tb/oleron_tb.sv > "$out/build.log" 2>&1

log=$out/pair.log
"$out/obj/Voleron_tb" +test=pair +seed=11 > "$log" 2>&1 || true
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)

# per stream, numbered as in the model's completion records
status=0
awk 'BEGIN {split("FMA INT load store", names)}
  $1 == "rate" && $4 == "stream" {print names[$5 + 0] ": " $6 " instructions in " ($12 - $10) " cycles, " $13 " pct"}' "$log"
for stream in 1 2; do
  grep -q "^rate segment [0-9]* stream $stream:" "$log" || status=1
done

# one rate segment, so exactly one busiest line
rate=$(awk '$1 == "rate" && $4 == "busiest" {count++; figure = $5} END {if (count == 1) print figure}' "$log")
echo "pair at LSB_DEPTH $depth: chain_rate_pct ${rate:-none} (the workload's limit of $limit is not applied), ${verdict:-no verdict}"
if [ -z "$rate" ] || [ "$verdict" != "BENCH PASS" ]; then
  status=1
fi
exit $status
