#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:?usage: pin_fault.sh VIEWS_DIR [DATABASE]}
database=${2:-}
fault_dir=$views/fault
mkdir -p "$fault_dir"
good=$views/tdec.lef
if ! python3 scripts/check_pins_lef.py "$good" > "$fault_dir/pins_good.log" 2>&1; then
  echo "check_pins_lef rejects the good abstract, see $fault_dir/pins_good.log"
  exit 1
fi

# BAD ABSTRACT
# ib_e[0] one M4 track (48 nm) north of ib_w[0].
awk '/^ *PIN ib_e\[0\]$/ { pin = 1 }
     /^ *END ib_e\[0\]$/ { pin = 0 }
     pin && $1 == "RECT" {
       printf "        RECT  %s %.3f %s %.3f ;\n", $2, $3 + 0.048, $4, $5 + 0.048
       moved++
       next
     }
     { print }
     END { if (moved != 1) exit 1 }' "$good" > "$fault_dir/moved_pin.lef" || {
  echo "no single RECT of ib_e[0] found in $good"
  exit 1
}

failed=0
if python3 scripts/check_pins_lef.py "$fault_dir/moved_pin.lef" > "$fault_dir/pins_moved.log" 2>&1; then
  echo "check_pins_lef passed $fault_dir/moved_pin.lef"
  failed=1
elif grep -q "abstract: ib_e\[0\]" "$fault_dir/pins_moved.log" \
    && grep -q "FAIL" "$fault_dir/pins_moved.log"; then
  echo "check_pins_lef rejected moved_pin.lef: $(grep "ib_e\[0\]" "$fault_dir/pins_moved.log")"
else
  echo "check_pins_lef stopped on moved_pin.lef without naming ib_e[0], see $fault_dir/pins_moved.log"
  failed=1
fi

# BAD DATABASE
# The same pin moved in a copy of the database, read against the good abstract.
if [ -n "$database" ]; then
  if ! STAGE_IN="$database" STAGE_OUT="$fault_dir/moved_pin.odb" \
      openroad -no_init -exit scripts/move_east_pin.tcl > "$fault_dir/move_pin.log" 2>&1; then
    echo "scripts/move_east_pin.tcl stopped, see $fault_dir/move_pin.log"
    exit 1
  fi
  if openroad -python -no_init -exit scripts/check_pins_lef.py "$good" "$fault_dir/moved_pin.odb" \
      > "$fault_dir/pins_database.log" 2>&1; then
    echo "check_pins_lef passed the database with a moved pin"
    failed=1
  elif grep -q "database: ib_e\[0\]" "$fault_dir/pins_database.log" \
      && grep -q "FAIL" "$fault_dir/pins_database.log"; then
    echo "check_pins_lef rejected moved_pin.odb: $(grep "ib_e\[0\]" "$fault_dir/pins_database.log" | head -2)"
  else
    echo "check_pins_lef stopped on moved_pin.odb without naming ib_e[0], see $fault_dir/pins_database.log"
    failed=1
  fi
  rm -f "$fault_dir/moved_pin.odb"
fi
exit $failed
