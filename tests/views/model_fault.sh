#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:?usage: model_fault.sh VIEWS_DIR}
corner=${2:-SS}
fault_dir=$views/fault
mkdir -p "$fault_dir"

# BAD MODEL
# The setup arc of ib_w[0] is made 20 ps larger in the late library, which alone times setup.
awk '/pin\("ib_w\[0\]"\)/ { port = 1 }
     port && /timing_type : setup_rising;/ { setup = 1 }
     port && setup && /values\("/ {
       match($0, /"[^"]*"/)
       value = substr($0, RSTART + 1, RLENGTH - 2) + 20
       sub(/"[^"]*"/, "\"" sprintf("%.5f", value) "\"")
       edited++
     }
     setup && /^ *}$/ && edited == 2 { port = 0; setup = 0 }
     { print }
     END { if (edited != 2) exit 1 }' "$views/tdec_$corner.lib" > "$fault_dir/tdec_$corner.lib" || {
  echo "the setup arc of ib_w[0] was not found in $views/tdec_$corner.lib"
  exit 1
}
cp "$views/tdec_${corner}_early.lib" "$fault_dir/"

if VIEWS=$views MODELS=$fault_dir REPORTS=$fault_dir/check CORNERS=$corner \
    openroad -no_init -exit scripts/check_models.tcl > "$fault_dir/models.log" 2>&1; then
  echo "check_models passed a model with a setup arc 20 ps off"
  exit 1
fi
if ! grep -q "FAIL, ib_w\[0\] setup" "$fault_dir/models.log"; then
  echo "check_models stopped without naming the edited arc, see $fault_dir/models.log"
  tail -5 "$fault_dir/models.log"
  exit 1
fi
grep "FAIL" "$fault_dir/models.log"
echo "check_models rejected the edited model"
