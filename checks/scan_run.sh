#!/usr/bin/env bash
set -u
out=$1
top=$2
async_input=$3
shift 3
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "scan $top: FAIL: $*"
  exit 1
}

for netlist in "$@"; do
  test -s "$netlist" || fail "no netlist $netlist"
done
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out"

# chains traced on the netlists as written
trace=(--top "$top" --include "$out/scan_chains.svh" --report "$out/scan_chains.rpt")
if [ "$async_input" != - ]; then
  trace+=(--async-input "$async_input")
fi
python3 checks/scan_trace.py "${trace[@]}" "$@" > "$out/trace.log" 2>&1
status=$?
tail -n 3 "$out/trace.log"
[ $status -eq 0 ] || fail "chain trace, see $out/trace.log"

# shift simulation
checks/scan_prepare.sh "$out" "$@" || fail "netlist copy"
start=$(date +%s)
iverilog -g2012 -DSCAN_TOP="$top" -I"$out" -s scan_shift_tb -o "$out/scan.vvp" \
  checks/scan_shift_tb.sv checks/scan_flops.v tb/models/fakeram_256x64.sv "$out"/netlist_*.v \
  "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$models"/empty.v > "$out/compile.log" 2>&1 || fail "compilation, $(grep -m 1 error "$out/compile.log")"
timeout "${SCAN_TIMEOUT:-5400}" vvp -n "$out/scan.vvp" > "$out/scan.log" 2>&1
status=$?
grep -E "^(chain|[0-9]+ edges|SCAN)" "$out/scan.log" | head -n 40
echo "scan $top: simulation took $(($(date +%s) - start)) s"
[ $status -ne 124 ] || fail "time-out after ${SCAN_TIMEOUT:-5400} s"
[ $status -eq 0 ] || fail "vvp exit $status"
grep -q "SCAN FAIL" "$out/scan.log" && fail "see $out/scan.log"
grep -qx "SCAN PASS" "$out/scan.log" || fail "no verdict in $out/scan.log"
echo "scan $top: PASS"
