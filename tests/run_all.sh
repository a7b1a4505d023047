#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/test
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Runs one named check; its output goes to a log, and the tail is shown on failure.
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$log_dir/$name.log"
  fi
}

# A fault test passes only when the check fails on its bad input with its own verdict line.
must_fail() {
  local verdict=$1
  shift
  local output
  if output=$("$@" 2>&1); then
    printf '%s\n' "$output"
    echo "the check passed its bad input"
    return 1
  fi
  printf '%s\n' "$output"
  if ! grep -q -e "$verdict" <<< "$output"; then
    echo "the check failed without the line '$verdict'"
    return 1
  fi
}

# Passes only when a signoff run ends with an accepted verdict and no failed check.
signoff_run() {
  signoff run "$@" || return 1
}

# REFERENCE MODEL
check model_selftest python3 model/test_model.py
check model_cases python3 model/gen_cases.py --check

# TESTBENCH, COVERAGE AND MUTANTS
check signoff_function signoff_run signoff/tdec.toml --only lock,design,bench,coverage,mutants \
  -j "$threads" --out build/signoff/function

# HOLD SHIFT BETWEEN TWO EXTRACTIONS (a register missing from the clock net list must stop it)
hold_cases=tests/cases/hold_shift
check hold_shift python3 scripts/hold_shift.py $hold_cases/before.txt $hold_cases/after.txt \
  $hold_cases/clock_nets.txt
check hold_shift_fault must_fail "hold_shift: FAIL" python3 scripts/hold_shift.py $hold_cases/before.txt \
  $hold_cases/after.txt $hold_cases/clock_nets_missing.txt

# FOUR-STATE RESET SIMULATION
check xprop bash tests/xprop/run.sh
check xprop_fault must_fail "XPROP FAIL" bash tests/xprop/run.sh +inject_x

# FLOW THROUGH PLACEMENT
check place make place THREADS="$threads"
check floorplan make check-floorplan THREADS="$threads"
check floorplan_fault make check-floorplan-fault THREADS="$threads"
check slvt env STAGE_IN=build/flow/p1/placed.odb openroad -no_init -exit scripts/check_slvt.tcl
check slvt_fault must_fail "check_slvt: FAIL" env STAGE_IN=build/flow/p1/placed.odb SLVT_LIMIT=10 \
  openroad -no_init -exit scripts/check_slvt.tcl
check scan_flush bash scripts/scan_flush.sh build/flow/p1/placed.odb
check scan_flush_fault bash tests/scan/flush_fault.sh build/flow/p1/placed.odb
check early make early THREADS="$threads"

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
