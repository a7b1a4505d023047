#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:?usage: lef_fault.sh VIEWS_DIR}
fault_dir=$views/fault
mkdir -p "$fault_dir"
good=$views/tdec.lef
if ! python3 scripts/check_lef_bands.py "$good" > "$fault_dir/lef_good.log" 2>&1; then
  echo "check_lef_bands rejects the good abstract, see $fault_dir/lef_good.log"
  exit 1
fi

# BAD COPIES
# The second band (x = 32 to 40 um) obstructed over the full height, a RECT with three numbers, and
# the M7 obstructions removed.
awk '/^ *SIZE / { height = $4 }
     { print }
     /^ *OBS/ { obs = 1 }
     obs && /^ *LAYER M7 ;/ { printf "     RECT  32 0 40 %s ;\n", height }' "$good" > "$fault_dir/band.lef"
awk '{ print } /^ *OBS/ { print "    LAYER M7 ;"; print "     RECT  0 0 8 ;" }' "$good" > "$fault_dir/unparsed.lef"
awk '/^ *OBS/ { obs = 1 }
     obs && /^ *LAYER / { skip = ($2 == "M7") }
     !skip { print }' "$good" > "$fault_dir/no_m7.lef"

failed=0
for name in band unparsed no_m7; do
  if python3 scripts/check_lef_bands.py "$fault_dir/$name.lef" > "$fault_dir/lef_$name.log" 2>&1; then
    echo "check_lef_bands passed $fault_dir/$name.lef"
    failed=1
  elif grep -q "FAIL" "$fault_dir/lef_$name.log"; then
    echo "check_lef_bands rejected $name.lef: $(grep FAIL "$fault_dir/lef_$name.log")"
  else
    echo "check_lef_bands stopped on $name.lef without a verdict"
    failed=1
  fi
done
exit $failed
