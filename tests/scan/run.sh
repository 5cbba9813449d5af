#!/bin/bash
# Scan shift simulation through every chain of a lane or top netlist
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/scan"
level=lane
netlist=""
lane_netlist=""
out=""
bad=""
simulator=verilator
threads=3

usage() {
  echo "usage: $0 [--level lane|top] [--netlist FILE] [--lane-netlist FILE] [--out DIR]"
  echo "          [--bad cut|swap|enable] [--icarus] [--threads N]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --level) level=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --bad) bad=$2; shift 2 ;;
    --icarus) simulator=icarus; shift ;;
    --threads) threads=$2; shift 2 ;;
    *) usage ;;
  esac
done

flow_build="$root/build/flow"
case "$level" in
  lane)
    top=oleron_lane
    sdc="$root/flow/lane/oleron_lane.shift.sdc"
    netlist=${netlist:-$flow_build/lane/final.v}
    lane_netlist=""
    netlists="$netlist"
    ;;
  top)
    top=oleron_vpu
    sdc="$root/flow/top/oleron_vpu.shift.sdc"
    netlist=${netlist:-$root/build/flowtop/top/final.v}
    lane_netlist=${lane_netlist:-$flow_build/lane/final.v}
    netlists="$netlist $lane_netlist"
    ;;
  *) usage ;;
esac
case "$bad" in
  ""|cut|swap|enable) ;;
  *) usage ;;
esac
out=${out:-$root/build/scan/$level${bad:+-$bad}}
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

for file in $netlists; do
  if [ ! -s "$file" ]; then
    echo "FAIL netlist $file is missing"
    echo "scan shift: FAIL ($level)"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# A bad input is a copy of the netlist with one chain broken, made from the
# good netlist's own trace.
if [ -n "$bad" ]; then
  mkdir -p "$out/original"
  python3 "$here/chains.py" trace --top "$top" --sdc "$sdc" --out "$out/original" \
    --macro fakeregfile_64x64 $netlists > "$out/original/trace.log" \
    || { cat "$out/original/trace.log"; echo "scan shift: the good netlist fails, so no mutant is made"; exit 3; }
  python3 "$here/chains.py" mutate --kind "$bad" "$out/original/chains.json" "$netlist" "$out/mutant.v" \
    || exit 3
  netlist="$out/mutant.v"
  netlists="$netlist${lane_netlist:+ $lane_netlist}"
fi

echo "scan shift of $top: $netlists"

# chains from the netlist's own connections
python3 "$here/chains.py" trace --top "$top" --sdc "$sdc" --out "$out" \
  --macro fakeregfile_64x64 $netlists | tee "$out/trace.log"
traced=${PIPESTATUS[0]}
if [ ! -s "$out/chains.json" ]; then
  echo "scan shift: FAIL ($level, the netlist could not be traced)"
  exit 1
fi

python3 "$here/cell_models.py" --kit "$kit" --out "$out/cells.v" $netlists \
  || { echo "scan shift: FAIL ($level, no cell models)"; exit 1; }
sources="$here/scan_tb.sv $netlists $root/macros/fakeregfile_64x64.sv $out/cells.v"

# Verilator starts every flop from a random value, so a chain that does not
# carry the pattern shows up as a mismatch. Icarus starts them unknown. The
# macro model's same-word assertion is off because shifting drives the
# banks' enables at random.
if [ "$simulator" = verilator ]; then
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module scan_tb --Mdir "$out/obj" -o scan_sim \
    -I"$out" $sources > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "scan shift: FAIL ($level, build)"; exit 1; }
  timeout 3600 "$out/obj/scan_sim" +verilator+rand+reset+2 +verilator+seed+1 +verilator+noassert \
    > "$out/shift.log" 2>&1
else
  iverilog -g2012 -gsupported-assertions -s scan_tb -I"$out" -o "$out/scan_sim.vvp" $sources \
    > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "scan shift: FAIL ($level, build)"; exit 1; }
  timeout 7200 vvp -n "$out/scan_sim.vvp" > "$out/shift.log" 2>&1
fi
simulated=$?
if [ $simulated -ne 0 ]; then
  tail -5 "$out/shift.log"
  echo "FAIL the simulation stopped with status $simulated"
fi

python3 "$here/chains.py" check "$out/chains.json" "$out/shift.log" | tee "$out/check.log"
checked=${PIPESTATUS[0]}

if [ $traced -ne 0 ] || [ $simulated -ne 0 ] || [ $checked -ne 0 ]; then
  echo "scan shift: FAIL ($level, $simulator)"
  exit 1
fi
echo "scan shift: PASS ($level, $simulator, $(grep -c '^pass chain' "$out/check.log") chains)"
