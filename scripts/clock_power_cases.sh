#!/usr/bin/env bash
# Clock power cases
set -u -o pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=${TMPDIR:-/tmp}

database=${1:-build/flow/results/asap7/dba_engine/base/4_cts.odb}
table=signoff/gate_activity.csv
work=${CLOCK_POWER_CASES:-build/clock_power_cases}
passed=0
failed=0

# Check the tools and inputs
command -v openroad > /dev/null || { echo "cases: openroad not found"; exit 1; }
[ -f "$database" ] || { echo "cases: $database not found"; exit 1; }
[ -f "$table" ] || { echo "cases: $table not found"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
echo "cases: database $database, logs in $work"

# Runs the estimate and prints its last lines
estimate() {
  local name=$1 db=$2 csv=$3
  local log=$work/$name.log
  echo "case $name: DBA_DB=$db DBA_ACTIVITY=$csv"
  DBA_DB=$db DBA_ACTIVITY=$csv openroad -exit -no_splash -threads 2 scripts/clock_power.tcl > "$log" 2>&1
  status=$?
  grep -E "^Clock power: .*(without a duty|have no duty|not found|not understood|mW of)|^CLOCK POWER FAIL" "$log" \
    | sed 's/^/  /'
  return $status
}

# Expects a failure that names its cause
expect_fail() {
  local name=$1 db=$2 csv=$3 cause=$4
  if estimate "$name" "$db" "$csv"; then
    echo "  not seen: the estimate passed"
    failed=$((failed + 1))
  elif grep -q "^CLOCK POWER FAIL" "$work/$name.log" && grep -Fq "$cause" "$work/$name.log"; then
    echo "  failed as expected ($cause)"
    passed=$((passed + 1))
  else
    echo "  not seen: no '$cause' and no verdict, log in $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Returns the Clock group of a passing run, in W
clock_group() {
  sed -n 's/^Clock  *[0-9][^ ]*  *[^ ]*  *[^ ]*  *\([^ ]*\) .*/\1/p' "$work/$1.log"
}

# Write the bad and the bounding tables
head -n 13 "$table" > "$work/few_gates.csv"
{ head -n 3 "$table"; sed -n '4p' "$table" | sed 's/,core_clk,[^,]*,/,core_clk,often,/'; tail -n +5 "$table"; } \
  > "$work/bad_line.csv"
{ grep '^#' "$table"; grep -v '^#' "$table" | awk -F, -v OFS=, 'NR == 1 {print; next} {$3 = "0.00000"; print}'; } \
  > "$work/duty_zero.csv"
{ grep '^#' "$table"; grep -v '^#' "$table" | awk -F, -v OFS=, 'NR == 1 {print; next} {$3 = "1.00000"; print}'; } \
  > "$work/duty_one.csv"

# Reject a table that misses most gates, an unreadable line and a missing database
expect_fail few_gates "$database" "$work/few_gates.csv" "have no duty, over the 1 % allowed"
expect_fail bad_line "$database" "$work/bad_line.csv" "line 4 not understood"
expect_fail no_database "$work/missing.odb" "$table" "not found"

# Estimate with the workload's duties
if estimate workload "$database" "$table"; then
  passed=$((passed + 1))
else
  echo "  the estimate failed, log in $work/workload.log"
  failed=$((failed + 1))
fi

# Bound the clock group with every gate closed and every gate open
if estimate duty_zero "$database" "$work/duty_zero.csv" && estimate duty_one "$database" "$work/duty_one.csv"; then
  closed=$(clock_group duty_zero)
  open=$(clock_group duty_one)
  workload=$(clock_group workload)
  echo "cases: clock group $closed W with every gate closed, ${workload:-?} W with the workload, $open W with every gate open"
  # Expect the workload between the bounds and the open gates at least 10 % above the closed ones.
  # The margin is small because a tree built above the gates draws the same power either way.
  if awk -v a="$closed" -v w="$workload" -v b="$open" 'BEGIN {exit !(a > 0 && b > 1.1 * a && w >= a && w <= b)}'; then
    passed=$((passed + 1))
  else
    echo "  not seen: the enable duty does not move the clock group as expected"
    failed=$((failed + 1))
  fi
else
  echo "  a bounding run failed, logs in $work"
  failed=$((failed + 1))
fi

echo "cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
