#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:?usage: sdc_fault.sh VIEWS_DIR}
fault_dir=$views/fault
good=$views/tdec_func_SS.sdc
if [ ! -s "$good" ]; then
  echo "no $good"
  exit 1
fi

# BAD COPIES
# The block's own constraints, which source the sign-off procedures, an unknown command, a port that
# the netlist does not have, and the max input delay of ib_w[0] 10 ps late.
for name in own unknown port budget; do
  mkdir -p "$fault_dir/sdc_$name"
done
cp constraints/func.sdc "$fault_dir/sdc_own/tdec_func_SS.sdc"
{ cat "$good"; echo "report_checks -path_delay min_max"; } > "$fault_dir/sdc_unknown/tdec_func_SS.sdc"
{ cat "$good"; echo "set_load 5.0000 [get_ports {ib_e[55]}]"; } > "$fault_dir/sdc_port/tdec_func_SS.sdc"
awk '$1 == "set_input_delay" && / -max / && /\[get_ports \{ib_w\[0\]\}\]$/ {
       $2 = sprintf("%.3f", $2 + 10)
       edited++
     }
     { print }
     END { if (edited != 1) exit 1 }' "$good" > "$fault_dir/sdc_budget/tdec_func_SS.sdc" || {
  echo "no single max input delay of ib_w[0] in $good"
  exit 1
}

declare -A reason=(
  [own]="sources a file"
  [unknown]="unknown command report_checks"
  [port]="ib_e\[55\]"
  [budget]="ib_w\[0\] max slack"
)
failed=0
for name in own unknown port budget; do
  log=$fault_dir/sdc_$name.log
  if REPORTS=$fault_dir/sdc_$name/check python3 scripts/check_sdc_views.py "$views" \
      "$fault_dir/sdc_$name/tdec_func_SS.sdc" > "$log" 2>&1; then
    echo "check_sdc_views passed the $name fault"
    failed=1
  elif grep -q "${reason[$name]}" "$log" && grep -q "FAIL" "$log"; then
    echo "check_sdc_views rejected the $name fault: $(grep -m1 "${reason[$name]}" "$log")"
  else
    echo "check_sdc_views stopped on the $name fault without naming it, see $log"
    tail -5 "$log"
    failed=1
  fi
done
exit $failed
