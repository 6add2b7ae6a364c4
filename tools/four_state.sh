#!/bin/sh
# Four-state run of a unit bench

set -eu
list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$list" --top "$top" --seed "$seed" --threads 4 "$@"
