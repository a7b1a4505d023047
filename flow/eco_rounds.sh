#!/bin/bash
# Runs the ECO session (flow/eco.tcl, given with its environment as the arguments) and, when the
# router stopped on a pin without access points (exit status 3, the pins listed in ECO_PINS), runs
# it again from the routed database, at most three times.
set -u
rm -f "$ECO_PINS"
for session in 1 2 3; do
  echo "== eco session $session"
  "$@"
  status=$?
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
done
echo "eco: the router stopped on a pin without access points in all three sessions"
exit 1
