#!/bin/sh
# Builds the FMA unit testbench, writes fresh reference vectors and replays them.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/fma"
mkdir -p "$out"
cd "$root"

python3 tests/fma/reference.py --out "$out/vectors.hex" --random "${FMA_RANDOM:-200000}" --seed "${FMA_SEED:-1}"
count=$(wc -l < "$out/vectors.hex")

rtl_dir="${FMA_RTL_DIR:-rtl}"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module oleron_fma_tb --Mdir "$out/obj" -o oleron_fma_tb \
  rtl/oleron_pkg.sv "$rtl_dir/oleron_fma_compressor.sv" "$rtl_dir/oleron_fma_multiplier.sv" \
  "$rtl_dir/oleron_fma_lzc.sv" "$rtl_dir/oleron_fma_adder.sv" "$rtl_dir/oleron_fma.sv" tests/fma/oleron_fma_tb.sv > "$out/build.log"

"$out/obj/oleron_fma_tb" +vectors="$out/vectors.hex" +count="$count" > "$out/sim.log" 2>&1 || true
grep -E "^(ERROR|PASS|FAIL|[0-9]+ vectors)" "$out/sim.log" | head -n 25
grep -qx PASS "$out/sim.log"
! grep -q -E "^(ERROR|FAIL)|fatal" "$out/sim.log"
