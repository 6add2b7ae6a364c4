#!/bin/sh
# Sweep engine unit bench

set -eu
cd "$(dirname "$0")/../.."
out=build/sweep/unit
seed=${1:-1}
mkdir -p "$out"

echo "sweep bench: vectors, seed $seed"
python3 tests/unit/sweep_vectors.py --seed "$seed" --out "$out/vectors"

echo "sweep bench: two-state run in Verilator"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j 4 --top-module tb_csi_sweep \
    -Mdir "$out/obj" -f tests/unit/sweep.f > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/Vtb_csi_sweep" +verilator+rand+reset+2 +vectors="$out/vectors" > "$out/verilator.log" 2>&1 || true
grep -v "^- " "$out/verilator.log"
grep -q "^PASS tb_csi_sweep" "$out/verilator.log"

echo "sweep bench: four-state run"
tools/four_state.sh tests/unit/sweep.f tb_csi_sweep "$seed" +vectors="$out/vectors" > "$out/four_state.log" 2>&1 || true
grep -E "^(report|reset|PASS|ERROR|FAIL)" "$out/four_state.log" || tail -20 "$out/four_state.log"
grep -q "^PASS tb_csi_sweep" "$out/four_state.log"

echo "sweep bench: passed"
