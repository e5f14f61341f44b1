#!/bin/bash
# Flow through placement with its checks, the floorplan and scan check, the early sign-off of the
# placed layout and the equivalence of the placed netlist with the RTL.
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
status=0

run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@"; then
    echo "flow check $name: passed in $((SECONDS - start)) s"
  else
    echo "flow check $name: FAILED after $((SECONDS - start)) s"
    status=1
  fi
}

run place make --no-print-directory place THREADS=$threads
if [ $status -ne 0 ]; then
  echo "flow check: placement failed, later checks not run"
  exit 1
fi
run constraints make --no-print-directory check-flow THREADS=$threads
run floorplan make --no-print-directory check-floorplan THREADS=$threads
if [ -f signoff/bourne_avs.toml ]; then
  run early signoff run signoff/bourne_avs.toml --early build/flow/placed.def
else
  echo "flow check early: FAILED, signoff/bourne_avs.toml is missing"
  status=1
fi
run equivalence make --no-print-directory equiv THREADS=$threads

exit $status
