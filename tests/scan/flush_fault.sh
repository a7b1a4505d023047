#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/p1/placed.odb}
out=build/scan/fault
mkdir -p "$out"

# SWAPPED COPY
# Flops 100 and 200 of chain 3 exchange their SI nets, which cuts 100 flops out of the chain
# into a ring of their own.
STAGE_IN=$odb NETLIST=$out/tdec.v CHAINS=$out/chains.txt CHAIN_ORDER=$out/chain_order.txt \
  openroad -no_init -threads 4 -exit scripts/scan/export.tcl > "$out/export.log" 2>&1
python3 tests/scan/swap_si.py "$out/tdec.v" "$out/chain_order.txt" 3 100 200 "$out/tdec_swapped.v"

# EXPECTED FAILURE
if SCAN_BUILD=$out/build scripts/scan_flush.sh "$odb" "$out/tdec_swapped.v" > "$out/flush.log" 2>&1; then
  echo "scan_flush passed a netlist with swapped SI pins"
  exit 1
fi
grep -e '^FAIL chain' -e '^chain 3:' -e 'SCAN FLUSH' "$out/flush.log"
if ! grep -q '^FAIL chain 3 ' "$out/flush.log" || grep -q '^FAIL chain [^3] ' "$out/flush.log"; then
  echo "scan_flush failed, but not on chain 3 alone"
  exit 1
fi
echo "scan_flush rejected the swapped SI pins"
