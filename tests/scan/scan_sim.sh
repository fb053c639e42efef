#!/usr/bin/env bash
# Scan shift simulation
# Seen to fail on a placed netlist with the SE pin of chain 5's last flop tied low (321 of 658 bits wrong).
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 NETLIST OUT_DIR SIMULATE..." >&2
  exit 2
fi
netlist=$1
out=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

if [ ! -f "$netlist" ]; then
  echo "scan-sim: FAIL missing netlist $netlist"
  exit 1
fi
mkdir -p "$out"

# Trace the chains
python3 "$here/trace_chains.py" "$netlist" "$out/chains.txt"

# Write the cell models
python3 "$here/cell_models.py" "$out/cells.v"

# List sources and chain arguments
{
  echo "$out/cells.v"
  echo "$root/rtl/macros/fakeram_256x64.v"
  echo "$root/rtl/macros/fakeram_256x128.v"
  echo "$root/rtl/macros/fakeregfile_128x64.v"
  echo "$netlist"
  echo "$here/scan_shift_tb.v"
  awk '!/^#/ { printf "+length%d=%d\n+parity%d=%d\n", $1, $2, $1, $3 }' "$out/chains.txt"
} > "$out/files.f"

# Simulate and judge
echo "scan-sim: simulating $netlist"
status=0
"$@" "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
grep "^scan-sim:" "$out/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^scan-sim: PASS" "$out/sim.log" || grep -q "^scan-sim: FAIL" "$out/sim.log"; then
  tail -20 "$out/sim.log" | grep -v "^scan-sim:" || true
  echo "scan-sim: FAIL (exit $status, log in $out/sim.log)"
  exit 1
fi
