#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with the count of passed and failed steps.
set -uo pipefail
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

signoff_only() {
  local level=$1 groups=$2 out=$3
  signoff run "signoff/$level.toml" --only "$groups" --out "build/ci/$out" > "build/ci/$out.log" 2>&1
  local status=$?
  tail -25 "build/ci/$out.log"
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "build/ci/$out.log" && [ $status -eq 0 ]
}

signoff_early() {
  local level=$1
  signoff run "signoff/$level.toml" --early "build/$level/placed.def" --out "build/ci/$level-early" > "build/ci/$level-early.log" 2>&1
  local status=$?
  tail -25 "build/ci/$level-early.log"
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "build/ci/$level-early.log" && [ $status -eq 0 ]
}

mkdir -p build/ci

# FUNCTION
for level in join_partition join_engine; do
  step "$level function" signoff_only "$level" "${CI_FUNCTION_GROUPS:-lock,design,bench,coverage,mutants}" "$level-function"
done

# FOUR-STATE RESET CHECK
step "four-state reset check" make xcheck
step "four-state reset check on a planted fault" make xcheck-fault

# FLOW AT FULL SIZE
# Both levels are routed; the top is placed and routed against the partition's routed views.
step "flow to the routed partition" make build/join_partition/final.def
step "partition views" make build/join_partition/views/join_partition.lef
step "flow to the routed top" make build/join_engine/final.def
for level in join_partition join_engine; do
  step "$level floorplan check" make "check-floorplan-$level"
  step "$level flow check" make "check-flow-$level"
  step "$level flow check on a planted fault" make "check-flow-fault-$level"
  step "$level placed DEF" make "build/$level/placed.def"
  step "$level early sign-off" signoff_early "$level"
  step "$level routed result" make "route-check-$level"
  step "$level routed result on a planted fault" make "route-check-fault-$level"
done
step "join_partition equivalence of the routed netlist" make equiv-join_partition

# ECO ON THE ROUTED LEVELS
step "partition and top ECO" make eco
step "join_engine equivalence of the ECO's netlist" make equiv-join_engine_eco

# SCAN AND BIST ON THE FINAL NETLISTS
final_netlists=(NETLIST_join_partition=build/join_partition_eco/final.v NETLIST_join_engine=build/join_engine_eco/final.v)
step "scan flush" make scan-flush "${final_netlists[@]}"
step "scan flush on planted faults" make scan-flush-fault "${final_netlists[@]}"
step "RUNBIST on gates" make netlist-bist "${final_netlists[@]}"

echo
for name in "${failures[@]+"${failures[@]}"}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
