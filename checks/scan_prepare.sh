#!/usr/bin/env bash
# The kit has behavioural models of its RVT cells only. Every cell is renamed to its RVT twin, since the
# flavours differ in threshold alone, and every scan flop to its delayed wrapper in checks/scan_flops.v.
set -eu
out=$1
shift
index=0
for netlist in "$@"; do
  sed -E -e 's/\b(SDF[HL]x[1-4])_ASAP7_75t_(L|R|SL)\b/\1_delayed/g' -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
    "$netlist" > "$out/netlist_$index.v"
  index=$((index + 1))
done
