#!/bin/sh
# Front-end unit bench in poppy, four states, from unknown and from random start values
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/front/unit}
seeds=${2:-"1 2 3"}
mkdir -p "$out"
cd "$root"

# Start every register unknown, so that the bench sees any X that reset leaves
echo "unknown start"
poppy sim -f tests/unit/csi_front.f --top csi_front_tb +seed=1 > "$out/four_state_x.log" 2>&1 || { tail -5 "$out/four_state_x.log"; exit 1; }
grep -E "errors" "$out/four_state_x.log"
grep -q "^BENCH PASS" "$out/four_state_x.log" || { tail -5 "$out/four_state_x.log"; exit 1; }

for seed in $seeds; do
  echo "seed $seed: random start"
  poppy sim -f tests/unit/csi_front.f --top csi_front_tb --seed "$seed" +seed="$seed" \
    --two-state=random:"$seed" --two-state-module csi_front --two-state-module csi_regs \
    > "$out/four_state_$seed.log" 2>&1 || { tail -5 "$out/four_state_$seed.log"; exit 1; }
  grep -E "errors" "$out/four_state_$seed.log"
  grep -q "^BENCH PASS" "$out/four_state_$seed.log" || { tail -5 "$out/four_state_$seed.log"; exit 1; }
done
echo "front unit bench, four states: PASS"
