#!/bin/sh
# Front-end and register unit bench in Verilator, checked against the model
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/front/unit}
seeds=${2:-"1 2 3"}
mkdir -p "$out"
cd "$root"

# Build the bench
echo "build: $out/obj"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module csi_front_tb -Mdir "$out/obj" -f tests/unit/csi_front.f > "$out/build.log" 2>&1

# Run each seed and replay its trace through the model's fold
for seed in $seeds; do
  echo "seed $seed: bench"
  "$out/obj/Vcsi_front_tb" +seed="$seed" +trace="$out/trace_$seed.txt" > "$out/bench_$seed.log"
  grep -E "errors" "$out/bench_$seed.log"
  grep -q "^BENCH PASS" "$out/bench_$seed.log" || { tail -5 "$out/bench_$seed.log"; exit 1; }
  echo "seed $seed: model replay"
  python3 tests/unit/check_front_trace.py "$out/trace_$seed.txt" > "$out/model_$seed.log" || { tail -5 "$out/model_$seed.log"; exit 1; }
  tail -2 "$out/model_$seed.log" | head -1
done
echo "front unit bench: PASS"
