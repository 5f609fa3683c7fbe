#!/usr/bin/env bash
# Copies netlists for simulation with the kit's models, which exist for the RVT flavour only. The flavours
# differ in threshold alone, so every cell is renamed to its RVT twin, and every scan flop to the delayed
# wrapper of checks/scan_flops.v.
set -eu
out=$1
shift
index=0
for netlist in "$@"; do
  sed -E -e 's/\b(SDF[HL]x[1-4])_ASAP7_75t_(L|R|SL)\b/\1_delayed/g' -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
    "$netlist" > "$out/netlist_$index.v"
  index=$((index + 1))
done
