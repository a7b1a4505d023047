#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:?usage: abutment_fault.sh VIEWS_DIR}
fault_dir=$views/fault
mkdir -p "$fault_dir"

# LATE NEIGHBOUR
# The east copy's clock arrives 300 ps after the west copy's, more than any hold margin that the
# crossing registers leave at FF, so the check must fail.
if VIEWS=$views CORNER=FF EAST_CLOCK_LATE=300 sta -no_init -exit scripts/abutment_hold.tcl \
    > "$fault_dir/abutment.log" 2>&1; then
  echo "abutment_hold passed with the east clock 300 ps late"
  exit 1
fi
if ! grep -q "abutment_hold: FAIL" "$fault_dir/abutment.log"; then
  echo "abutment_hold stopped without a verdict, see $fault_dir/abutment.log"
  tail -5 "$fault_dir/abutment.log"
  exit 1
fi
grep "abutment_hold: FF" "$fault_dir/abutment.log"
echo "abutment_hold rejects a neighbour clocked 300 ps late"
