#!/usr/bin/env bash
# Four-state run of a netlist testbench

# Usage: tools/netlist_sim.sh FILES.f TOP CACHE_DIR
set -euo pipefail

files=$1
top=$2
cache=$3

# Run without specify blocks, so that the cells' paths and timing checks stay
# out of a zero-delay run. Registers keep the simulator's default start at X.
mkdir -p "$cache"
echo "netlist-sim: $(poppy --version 2>&1 | head -n 1)"
exec poppy sim -f "$files" --top "$top" -nospecify --seed 1 --threads 1 --build-threads 4 --cache "$cache"
