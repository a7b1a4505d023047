#!/bin/bash
set -euo pipefail
trap 'echo "scan_flush: FAIL, stopped at line $LINENO" >&2; exit 1' ERR
cd "$(dirname "$0")/.."

if [[ $# -lt 1 || $# -gt 2 ]]; then
  echo "usage: scripts/scan_flush.sh ODB [NETLIST]" >&2
  exit 1
fi
odb=$1
netlist=${2:-}
out=${SCAN_BUILD:-build/scan}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7
threads=4
start=$(date +%s)
mkdir -p "$out"

for tool in openroad yosys verilator timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan_flush: FAIL, $tool not found" >&2
    exit 1
  fi
done
if [[ ! -f $odb ]]; then
  echo "scan_flush: FAIL, no database $odb" >&2
  exit 1
fi

# NETLIST AND CHAINS
if ! STAGE_IN=$odb NETLIST=$out/tdec.v CHAINS=$out/chains.txt CHAIN_ORDER=$out/chain_order.txt \
    timeout 600 openroad -no_init -threads $threads -exit scripts/scan/export.tcl > "$out/export.log" 2>&1; then
  grep -e ERROR -e Error "$out/export.log" >&2 || tail -20 "$out/export.log" >&2
  echo "scan_flush: FAIL, chains could not be traced in $odb" >&2
  exit 1
fi
grep '^chained' "$out/export.log"

# A netlist given as the second argument is simulated in place of the database's own, against the
# chain lengths of the database.
if [[ -z $netlist ]]; then
  netlist=$out/tdec.v
elif [[ ! -f $netlist ]]; then
  echo "scan_flush: FAIL, no netlist $netlist" >&2
  exit 1
fi

# CELL MODELS
# Cells come from the TT Liberty functions. Yosys leaves out the clock gate, whose model is in
# tests/scan, and the macros become empty shells with outputs at 0, since no chain runs through them.
libs=()
for vt in LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libs+=("$(ls "$kit"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* | tail -1)")
  done
done
read_cells=""
for lib in "${libs[@]}"; do
  read_cells+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$out/cells.log" -p "$read_cells write_verilog -noattr $out/cells.v" > /dev/null

macro_libs=()
for macro in fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64; do
  macro_libs+=("$kit/lib/NLDM/$macro.lib")
done
yosys -q -l "$out/macros.log" -p "
  read_liberty -lib ${macro_libs[*]}
  setattr -mod -unset blackbox =*
  setundef -zero -undriven
  write_verilog -noattr $out/macros.v
" > /dev/null

# BUILD
rm -rf "$out/obj"
if ! timeout 3600 verilator --binary --timing -j $threads --top-module scan_flush_tb \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -Mdir "$out/obj" -o scan_flush_tb \
    tests/scan/scan_flush_tb.sv tests/scan/icg.v "$out/cells.v" "$out/macros.v" "$netlist" \
    > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log" >&2 || tail -20 "$out/build.log" >&2
  echo "scan_flush: FAIL, the simulation did not build" >&2
  exit 1
fi

# SHIFT
plusargs=()
chains=0
while read -r chain length inverters; do
  plusargs+=("+length$chain=$length" "+inverters$chain=$inverters")
  chains=$((chains + 1))
done < "$out/chains.txt"
if [[ $chains -ne 8 ]]; then
  echo "scan_flush: FAIL, $chains chains traced, 8 expected" >&2
  exit 1
fi
timeout 1200 "$out/obj/scan_flush_tb" +verilator+rand+reset+2 "${plusargs[@]}" \
  > "$out/run.log" 2>&1 || true
grep -v '^- ' "$out/run.log" || true
echo "scan_flush: $(( $(date +%s) - start )) s"
if grep -q '^SCAN FLUSH PASS' "$out/run.log" && ! grep -q -e '^FAIL' -e 'SCAN FLUSH FAIL' "$out/run.log"; then
  exit 0
fi
echo "scan_flush: FAIL, see $out/run.log" >&2
exit 1
