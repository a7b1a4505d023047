#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/bench/xprop
kit=$FLOW_HOME/platforms/asap7
mkdir -p "$out"

# CELL AND MACRO MODELS
# The kit models the clock gate only as RVT, so the LVT cell is a renamed copy of that one cell and
# its latch primitive. The kit's RAM model ORs the write data into the old word, which leaves unknown
# bits in a word written after power-up, and its specify block does not parse in Icarus. The copy
# writes plainly and has no specify block.
seq=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  echo '`timescale 1ns/10ps'
  awk '/^`ifdef _udp_def_altos_latch_/ { keep = 1 } keep { print } keep && /^`endif/ { exit }' "$seq"
  awk '/^module ICGx1_ASAP7_75t_R / { keep = 1 } keep { print } keep && /^endmodule/ { exit }' "$seq" \
    | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$out/icg_lvt.v"
sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' \
  "$kit/verilog/fakeram7_256x256.v" > "$out/fakeram7_256x256.v"
if ! grep -q 'mem\[addr_in\] <= (wd_in);' "$out/fakeram7_256x256.v"; then
  echo "fakeram7_256x256 model not corrected" >&2
  exit 1
fi

# ELABORATION
# Icarus does not take some of the RTL's SystemVerilog (unpacked array parameters, assignment
# patterns on unpacked arrays), so the RTL is elaborated to plain Verilog first. Its if and case
# statements become multiplexers there, which pass an unknown select on as a gate netlist would.
read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"

yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
  read_verilog -sv $kit/verilog/fakeram7_256x256.sv $kit/verilog/fakeram7_64x256.sv
  read_slang rtl/macro/fakeregfile_128x64.sv --top fakeregfile_128x64
  blackbox fakeregfile_128x64
  read_slang ${rtl[*]} --top tdec
  hierarchy -top tdec
  proc
  chformal -remove
  opt_clean
  write_verilog -noattr $out/tdec.v
" > /dev/null

# BUILD
if ! iverilog -g2012 -s tdec_xprop_tb -o "$out/tdec_xprop.vvp" \
    "$out/tdec.v" rtl/macro/*.sv "$out/fakeram7_256x256.v" "$out/icg_lvt.v" \
    tests/xprop/tdec_xprop_tb.sv > "$out/build.log" 2>&1; then
  cat "$out/build.log" >&2
  exit 1
fi

# RUN
vvp -n "$out/tdec_xprop.vvp" "$@" > "$out/run.log" 2>&1 || true
grep -e 'XPROP' -e ' is ' "$out/run.log" || true
if grep -q 'XPROP PASS' "$out/run.log" && ! grep -q 'XPROP FAIL' "$out/run.log"; then
  exit 0
fi
exit 1
