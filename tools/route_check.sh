#!/usr/bin/env bash
# Fails on router DRC violations or negative routed slack that signoff/pending does not list.
# The slack is the router's own figure after its last kept repair round (RCX-0911, else RCX-0910).
# Usage: tools/route_check.sh LEVEL
set -euo pipefail
level=$1
base=build/$level/orfs
log=${ROUTE_LOG:-$base/logs/asap7/$level/base/5_2_route.log}
pending=${ROUTE_PENDING:-signoff/pending}
drc=${ROUTE_DRC:-$base/reports/asap7/$level/base/5_route_drc.rpt}

for file in "$log" "$drc"; do
  if [ ! -f "$file" ]; then
    echo "ROUTE CHECK FAIL $level: $file is missing"
    exit 1
  fi
done

violations=$(grep -c "violation type" "$drc" || true)
status=0
if [ "$violations" -ne 0 ]; then
  if grep -q "^flow_route_drc_$level " "$pending"; then
    echo "ROUTE CHECK $level: $violations router DRC violations, listed as flow_route_drc_$level"
  else
    echo "ROUTE CHECK FAIL $level: $violations router DRC violations in $drc, not listed in signoff/pending"
    status=1
  fi
fi

line=$(grep -E "RCX-091[01]" "$log" | tail -1 || true)
setup=$(sed -n 's/.*setup slack \(-\{0,1\}[0-9.]*\),.*/\1/p' <<< "$line")
hold=$(sed -n 's/.*hold slack \(-\{0,1\}[0-9.]*\),.*/\1/p' <<< "$line")
if [ -z "$setup" ] || [ -z "$hold" ]; then
  if grep -q "^flow_route_setup_$level " "$pending" && grep -q "^flow_route_hold_$level " "$pending"; then
    echo "ROUTE CHECK $level: no routed slack in $log, listed as flow_route_setup_$level and flow_route_hold_$level"
    echo "ROUTE CHECK $level: $violations router DRC violations"
    [ "$status" -eq 0 ] && echo "ROUTE CHECK PASS $level"
    exit $status
  fi
  echo "ROUTE CHECK FAIL $level: no routed slack line in $log"
  exit 1
fi
for kind in setup hold; do
  value=${!kind}
  row=flow_route_${kind}_$level
  if awk -v v="$value" 'BEGIN {exit !(v < 0)}'; then
    if grep -q "^$row " "$pending"; then
      echo "ROUTE CHECK $level: $kind slack $value ps, listed as $row"
    else
      echo "ROUTE CHECK FAIL $level: $kind slack $value ps, not listed in signoff/pending"
      status=1
    fi
  else
    echo "ROUTE CHECK $level: $kind slack $value ps"
  fi
done
echo "ROUTE CHECK $level: $violations router DRC violations"
[ "$status" -eq 0 ] && echo "ROUTE CHECK PASS $level"
exit $status
