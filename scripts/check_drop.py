import json
import sys

report_path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/tdec/report.json"
budget_pct = float(sys.argv[2]) if len(sys.argv) > 2 else 1.0

try:
    with open(report_path) as report_file:
        report = json.load(report_file)
    drop_pct = float(report["figures"]["ir_drop_pct"])
except (OSError, KeyError, ValueError, TypeError) as error:
    print(f"check_drop: FAIL, no ir_drop_pct in {report_path} ({error})")
    sys.exit(1)

# The chip grid's drop adds to the block's, so the block keeps to half of the 2% limit.
verdict = "PASS" if drop_pct <= budget_pct else "FAIL"
print(f"check_drop: {verdict}, static drop {drop_pct:.2f}% against the block budget of {budget_pct:.2f}%")
sys.exit(0 if verdict == "PASS" else 1)
