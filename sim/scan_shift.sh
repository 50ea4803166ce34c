#!/bin/bash
# Scan shift simulation in Icarus

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
mode=good
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) mode=bad; shift ;;
    --out) out=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ]; then
  echo "usage: sim/scan_shift.sh [--bad] [--out DIR] chan NETLIST [CHAIN_REPORT]"
  echo "       sim/scan_shift.sh [--bad] [--out DIR] top NETLIST CHAN_NETLIST [CHAIN_REPORT CHAN_CHAIN_REPORT]"
  echo "A chain report defaults to reports/5_scan_chains.rpt beside its netlist. --bad swaps the"
  echo "SI nets of two flops on different chains in a copy of the netlist and passes only if the"
  echo "shift then fails."
  exit 1
fi
level=$1
netlist=$2
shift 2
chan_netlist=""
if [ "$level" = "top" ]; then
  chan_netlist=${1:-}
  [ $# -gt 0 ] && shift
  [ -n "$chan_netlist" ] || { echo "scan_shift: FAIL, the top needs the partition netlist"; exit 1; }
elif [ "$level" != "chan" ]; then
  echo "scan_shift: FAIL, level must be chan or top"
  exit 1
fi
report=${1:-$(dirname "$netlist")/reports/5_scan_chains.rpt}
chan_report=${2:-}
if [ -n "$chan_netlist" ] && [ -z "$chan_report" ]; then
  chan_report=$(dirname "$chan_netlist")/reports/5_scan_chains.rpt
fi
out=${out:-build/sim/scan_$level}
[ "$mode" = "bad" ] && out=${out}_bad
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in "$netlist" "$report" ${chan_netlist:+"$chan_netlist" "$chan_report"}; do
  [ -f "$file" ] || { echo "scan_shift: FAIL, no file $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
echo "scan_shift: $level netlist $netlist, chain report $report, work in $out"

# Break a copy of the netlist for the bad case
if [ "$mode" = "bad" ]; then
  python3 "$root/sim/scan_prepare.py" --level "$level" --netlist "$netlist" --report "$report" \
    --models "$models" --out "$out" --break-netlist "$out/broken.v" || exit 1
  netlist=$out/broken.v
fi

# Trace the chains, and write the cell models, expected chains and wrapper
chan_args=()
[ -n "$chan_netlist" ] && chan_args=(--chan-netlist "$chan_netlist" --chan-report "$chan_report")
python3 "$root/sim/scan_prepare.py" --level "$level" --netlist "$netlist" --report "$report" \
  "${chan_args[@]}" --models "$models" --out "$out" | tee "$out/prepare.log"
prepare_status=${PIPESTATUS[0]}
if [ "$prepare_status" -ne 0 ] && [ "$prepare_status" -ne 2 ]; then
  echo "scan_shift: FAIL, the bench could not be prepared"
  exit 1
fi
width=$(wc -l < "$out/chains.txt")

# SRAMs are black boxes, and the partition is linked from its own netlist
sources=("$out/cells.v" "$out/macros.v")
[ "$level" = "top" ] && sources+=("$chan_netlist")
sources+=("$netlist" "$out/scan_shift_dut.sv" "$root/sim/scan_shift_tb.sv")

# Compile and run
echo "scan_shift: compiling ${#sources[@]} files for $width chains"
start=$(date +%s)
if ! iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb -P scan_shift_tb.WIDTH="$width" \
    "${sources[@]}" > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "scan_shift: FAIL, compile"
  exit 1
fi
echo "scan_shift: compiled in $(( $(date +%s) - start )) s, running"
timeout 3600 vvp -n "$out/sim.vvp" +chains="$out/chains.txt" +seed=7 | tee "$out/sim.log"
run_status=${PIPESTATUS[0]}
echo "scan_shift: finished in $(( $(date +%s) - start )) s"

# Judge the run
shift_passed=0
if [ "$run_status" -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$out/sim.log" && ! grep -q "FAIL" "$out/sim.log"; then
  shift_passed=1
fi
if [ "$mode" = "bad" ]; then
  if [ "$shift_passed" -eq 0 ] && grep -q "^SCAN SHIFT FAIL [0-9]* of" "$out/sim.log"; then
    echo "scan_shift: the shift caught the swapped scan inputs"
    exit 0
  fi
  echo "scan_shift: FAIL, the shift passed a netlist with swapped scan inputs"
  exit 1
fi
if [ "$prepare_status" -ne 0 ]; then
  echo "scan_shift: FAIL, the netlist's chains differ from the chain report"
  exit 1
fi
if [ "$shift_passed" -ne 1 ]; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
