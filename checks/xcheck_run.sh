#!/usr/bin/env bash
set -u
out=$1
bench=$2
runs=$3
shift 3
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "$bench: FAIL: $*"
  exit 1
}

for netlist in "$@"; do
  test -s "$netlist" || fail "no netlist $netlist"
done
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out"

checks/scan_prepare.sh "$out" "$@" || fail "netlist copy"
iverilog -g2012 -s "$bench" -o "$out/xcheck.vvp" checks/xcheck_fakeram.sv "checks/$bench.sv" checks/scan_flops.v \
  "$out"/netlist_*.v "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
  "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$models"/empty.v > "$out/compile.log" 2>&1 \
  || fail "compilation, $(grep -m 1 error "$out/compile.log")"

# every run is judged, and the first failure decides
failed=""
for run in $runs; do
  start=$(date +%s)
  timeout "${XCHECK_TIMEOUT:-1800}" vvp -n "$out/xcheck.vvp" "+$run" > "$out/$run.log" 2>&1
  status=$?
  grep -E "unknown|expected|responses|XCHECK" "$out/$run.log" | cut -c 1-160 | head -n 12
  echo "$bench +$run: $(($(date +%s) - start)) s"
  if [ $status -eq 124 ]; then
    failed=${failed:-"+$run time-out"}
  elif [ $status -ne 0 ]; then
    failed=${failed:-"+$run vvp exit $status"}
  elif grep -q "XCHECK FAIL" "$out/$run.log" || ! grep -qx "XCHECK PASS" "$out/$run.log"; then
    failed=${failed:-"+$run, see $out/$run.log"}
  fi
done
[ -z "$failed" ] || fail "$failed"
echo "$bench: PASS"
