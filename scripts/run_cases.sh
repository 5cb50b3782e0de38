#!/usr/bin/env bash
# Bad inputs for the place, SDC and target checks: each case must fail on the item that it names
set -u -o pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
database=$1
logs=$(dirname "$database")/cases
mkdir -p "$logs"
passed=0
failed=0

for case in tests/cases/*.tcl tests/cases/*.mk tests/cases/*.sdc tests/cases/*.target; do
  name=$(basename "$case")
  item=$(sed -n 's/^# Expect: \([a-z_]*\) FAIL$/\1/p' "$case")
  if [ -z "$item" ]; then
    echo "case $name: no '# Expect: ITEM FAIL' line"
    failed=$((failed + 1))
    continue
  fi
  log=$logs/$name.log
  echo "case $name: expecting a failure on $item"
  # Open items would hide the failure that each case expects
  case $case in
    *.target) DBA_CORNER=slow DBA_DB=$database openroad -exit -no_splash scripts/target_check.tcl > "$log" 2>&1 ;;
    *.sdc) DBA_SDC_CASE=$case DBA_DB=$database openroad -exit -no_splash scripts/check_sdc.tcl > "$log" 2>&1 ;;
    *.mk) DBA_PENDING=/dev/null DBA_DB=$database DBA_SETTINGS=$case openroad -exit -no_splash scripts/place_check.tcl > "$log" 2>&1 ;;
    *.tcl) DBA_PENDING=/dev/null DBA_DB=$database DBA_SETTINGS=flow/config.mk DBA_EDIT=$case \
             openroad -exit -no_splash scripts/place_check.tcl > "$log" 2>&1 ;;
  esac
  status=$?
  shows=$(sed -n 's/^# Shows: //p' "$case")
  if [ -n "$shows" ] && ! grep -Fq "$shows" "$log"; then
    echo "  not seen: no line holds '$shows', log in $log"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] && grep -Eq "^$item +([a-z]+ +)?FAIL|SDC: get_[a-z_]+ .* matches nothing" "$log"; then
    grep -E "^$item +([a-z]+ +)?FAIL|matches nothing" "$log" | head -2 | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "  not seen: exit $status, log in $log"
    grep -E "^[a-z]+ +(PASS|FAIL)" "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
