#!/usr/bin/env bash
# Fails on router DRC violations or negative routed slack beyond the figure that signoff/pending admits.
# The slack is the router's own figure after its last kept repair round (RCX-0911, else RCX-0910).
# Usage: tools/route_check.sh LEVEL
set -euo pipefail
level=$1
base=build/$level/orfs
log=${ROUTE_LOG:-$base/logs/asap7/$level/base/5_2_route.log}
pending=${ROUTE_PENDING:-signoff/pending}
drc=${ROUTE_DRC:-$base/reports/asap7/$level/base/5_route_drc.rpt}
number='-?[0-9]+(\.[0-9]+)?'

fail() {
  echo "ROUTE CHECK FAIL $level: $*"
  exit 1
}

for file in "$log" "$drc" "$pending"; do
  [ -f "$file" ] && [ -r "$file" ] || fail "$file is missing or unreadable"
done

# A row begins with the figure that it admits, as "5 router violations" or "-15.0 ps". Without a row the
# figure is left empty.
read_row() {
  local row=$1 form=$2 rows
  rows=$(grep -c -E "^$row([[:space:]]|$)" "$pending" || true)
  figure=
  [ "$rows" = 0 ] && return 0
  [ "$rows" = 1 ] || fail "$row stands $rows times in $pending"
  figure=$(grep -E "^$row([[:space:]]|$)" "$pending" | sed -n -E "s/^$row[[:space:]]+($form)([[:space:]].*)?$/\1/p")
  [ -n "$figure" ] || fail "$row in $pending does not begin with its figure (as \"$3\")"
  figure=${figure%% *}
}

below() {
  awk -v value="$1" -v limit="$2" 'BEGIN { exit !(value + 0 < limit + 0) }'
}

# ROUTER DRC
violations=$(grep -c "^violation type" "$drc" || true)
[[ $violations =~ ^[0-9]+$ ]] || fail "cannot count the violations in $drc"
row=flow_route_drc_$level
read_row "$row" "[0-9]+ router violations?" "5 router violations"
status=0
if [ "$violations" -eq 0 ]; then
  echo "ROUTE CHECK $level: 0 router DRC violations${figure:+ ($row admits $figure)}"
elif [ -z "$figure" ]; then
  echo "ROUTE CHECK FAIL $level: $violations router DRC violations in $drc, not listed in $pending"
  status=1
elif [ "$violations" -gt "$figure" ]; then
  echo "ROUTE CHECK FAIL $level: $violations router DRC violations in $drc, more than the $figure that $row admits"
  status=1
else
  echo "ROUTE CHECK $level: $violations router DRC violations, within the $figure that $row admits"
fi

# ROUTED SLACK
line=$(grep -E "\[INFO RCX-0911\]" "$log" | tail -1 || true)
[ -n "$line" ] || line=$(grep -E "\[INFO RCX-0910\]" "$log" | tail -1 || true)
[ -n "$line" ] || fail "no router slack line (RCX-0910 or RCX-0911) in $log"
setup=$(sed -n -E "s/.* setup slack ($number), .*/\1/p" <<< "$line")
hold=$(sed -n -E "s/.* hold slack ($number), .*/\1/p" <<< "$line")
[ -n "$setup" ] && [ -n "$hold" ] || fail "cannot read the slack in $log: $line"

for kind in setup hold; do
  value=${!kind}
  row=flow_route_${kind}_$level
  read_row "$row" "[-+]?[0-9]+(\.[0-9]+)? ps" "-15.0 ps"
  if ! below "$value" 0; then
    echo "ROUTE CHECK $level: $kind slack $value ps${figure:+ ($row admits $figure ps)}"
  elif [ -z "$figure" ]; then
    echo "ROUTE CHECK FAIL $level: $kind slack $value ps, not listed in $pending"
    status=1
  elif below "$value" "$figure"; then
    echo "ROUTE CHECK FAIL $level: $kind slack $value ps, worse than the $figure ps that $row admits"
    status=1
  else
    echo "ROUTE CHECK $level: $kind slack $value ps, within the $figure ps that $row admits"
  fi
done

[ "$status" -eq 0 ] && echo "ROUTE CHECK PASS $level"
exit $status
