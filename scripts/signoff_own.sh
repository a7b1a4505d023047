#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

final=${1:-build/flow/p1/final.odb}
report=${2:-build/signoff/tdec/report.json}
floorplan=${3:-build/flow/p1/scan.odb}
threads=${THREADS:-8}
log_dir=build/signoff_own
mkdir -p "$log_dir"
passed=0
failed=0

own() {
  local name=$1
  shift
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    tail -15 "$log_dir/$name.log"
  fi
}

own scan_flush bash scripts/scan_flush.sh "$final"
own xprop bash tests/xprop/run.sh
own clock env STAGE_IN="$final" SPEF="$(dirname "$final")/views/tdec.spef" REPORTS="$log_dir/clock" \
  openroad -no_init -exit scripts/check_clock.tcl
own slvt env STAGE_IN="$final" openroad -no_init -exit scripts/check_slvt.tcl
own floorplan env STAGE_IN="$final" FLOORPLAN_DB="$floorplan" \
  openroad -no_init -threads "$threads" -exit scripts/check_floorplan.tcl
own drop python3 scripts/check_drop.py "$report" 1.0

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
