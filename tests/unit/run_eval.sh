#!/bin/sh
# Evaluation unit bench in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/evaluation/unit}
seed=${2:-7}

# Write the vectors from the reference model
echo "vectors: seed $seed into $out"
python3 "$root/tests/unit/eval_vectors.py" "$out" --seed "$seed"

# Build the bench
echo "build: $out/obj"
cd "$root"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-INITIALDLY -Wno-TIMESCALEMOD \
  --top-module tb_csi_evaluation -Mdir "$out/obj" -o tb \
  rtl/csi_pkg.sv rtl/csi_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v \
  rtl/csi_r1_eval.sv rtl/csi_r2_eval.sv rtl/csi_argmax.sv rtl/csi_log2.sv rtl/csi_eval_seq.sv \
  rtl/csi_wideband.sv rtl/csi_cqi.sv rtl/csi_report.sv rtl/csi_evaluation.sv \
  tests/unit/tb_csi_evaluation.sv > "$out/build.log" 2>&1

# Run it; the bench prints PASS or FAIL
echo "run: $out/run.log"
cd "$out"
./obj/tb +vectors=. +verilator+error+limit+100 | tee run.log | grep -E "latency|PASS|FAIL|Error"
grep -q "^PASS" run.log
