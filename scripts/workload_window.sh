#!/usr/bin/env bash
# Times of the power window: the workload's first line_start and the end of
# its last output beat, from an RTL simulation of the sign-off bench with the
# plusargs of sign-off's activity run.
set -euo pipefail

out=build/checks/workload_window
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        *) echo "workload_window: unknown option $1"; exit 1 ;;
    esac
done
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --build -j 4 \
    --top-module spr_slice_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl \
    scripts/workload_window_cells.sv \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $files tb/spr_slice_tb.sv scripts/workload_window.sv > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "workload_window: build failed"; exit 1; }

"$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=9.259 > "$out/run.log" 2>&1 \
    || { tail -20 "$out/run.log"; echo "workload_window: run failed"; exit 1; }
grep -q '^BENCH PASS' "$out/run.log" || { cat "$out/run.log"; echo "workload_window: bench did not pass"; exit 1; }

first=$(awk '$1 == "WINDOW" && $2 == "first_line_start_ns" { print $3 }' "$out/run.log")
last=$(awk '$1 == "WINDOW" && $2 == "last_beat_end_ns" { print $3 }' "$out/run.log")
if [ -z "$first" ] || [ -z "$last" ] || awk -v a="$first" -v b="$last" 'BEGIN { exit !(a < 0 || b <= a) }'; then
    cat "$out/run.log"; echo "workload_window: no window in the run"; exit 1
fi
grep -E '^run workload|^WINDOW' "$out/run.log"
echo "workload_window: from_ns $first to_ns $last"
