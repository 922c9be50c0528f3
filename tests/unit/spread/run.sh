#!/bin/sh
# Unit test of the spread path; the build goes to build/unit_spread.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/unit_spread"
mkdir -p "$out"
seed=${1:-1}
# GATE=cell runs the project's clock gate and its cell model in place of the stand-in
if [ "${GATE:-stub}" = cell ]; then
    gate="$root/rtl/mbp_clock_gate.v $root/sim/ICGx1_ASAP7_75t_L.v"
else
    gate="$here/stub/mbp_clock_gate.v"
fi
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_spread -Mdir "$out" -o tb_spread \
    "$here/tb_spread.sv" \
    "$root/rtl/mbp_mirror.v" "$root/rtl/mbp_walker.v" "$root/rtl/mbp_implied_lane.v" \
    "$root/rtl/mbp_publisher.v" "$root/rtl/mbp_sram_256x128.v" "$root/rtl/mbp_sram_256x32.v" \
    $gate "$here/stub/fakeram_256x128.v" "$here/stub/fakeram7_256x32.v" > "$out/build.log" 2>&1 \
    || { tail -40 "$out/build.log"; exit 1; }
"$out/tb_spread" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$out/run_$seed.log"
grep -q '^PASS' "$out/run_$seed.log"
