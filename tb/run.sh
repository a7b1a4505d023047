#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

subblocks=1
if [ "${1:-}" = "-p" ]; then
  subblocks=$2
  shift 2
fi
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload short config reset framing overrun drain backtoback discard saturate restart hold)
fi

out=build/bench/p$subblocks
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$out/cells"

# CELL AND MACRO MODELS
# The kit models the clock gate only as RVT, so the LVT cell is a renamed copy.
sed 's/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/g' \
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/cells/seq_lvt.v"

# The kit's RAM model ORs the write data into the old word, so the copy writes it plainly.
sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$kit/fakeram7_256x256.v" > "$out/cells/fakeram7_256x256.v"
if ! grep -q 'mem\[addr_in\] <= (wd_in);' "$out/cells/fakeram7_256x256.v"; then
  echo "fakeram7_256x256 model not corrected" >&2
  exit 1
fi

# BENCH
bench=tb/tdec_tb.sv
if [ "$subblocks" != 1 ]; then
  sed "s/tdec dut (/tdec #(.SUBBLOCKS($subblocks)) dut (/" tb/tdec_tb.sv > "$out/tdec_tb.sv"
  bench=$out/tdec_tb.sv
fi

read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"

if ! verilator --binary --timing -j 2 --top-module tdec_tb -Wno-fatal -Wno-lint -Wno-style \
    -DTB_SUBBLOCKS="$subblocks" --Mdir "$out/obj" -o tdec_tb \
    "${rtl[@]}" rtl/macro/*.sv "$out/cells/fakeram7_256x256.v" -v "$out/cells/seq_lvt.v" "$bench" \
    > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log" >&2 || tail -20 "$out/build.log" >&2
  exit 1
fi

# RUNS
status=0
total=0
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  "$out/obj/tdec_tb" "+test=$test" +period_ns=1.111 > "$out/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  if grep -q 'BENCH PASS' "$out/$test.log" && ! grep -q -e 'BENCH FAIL' -e '%Error' "$out/$test.log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  printf '%-12s %-5s %7.2f s  %s\n' "$test" "$verdict" "$seconds" "$(grep -m 1 -e 'FIGURE' -e 'BENCH FAIL' "$out/$test.log" || true)"
done
printf '%-12s %-5s %7.2f s\n' total "" "$total"
exit $status
