#!/usr/bin/env bash
# Bad inputs for the ECO touched count: each case must fail on the item that it names
set -u -o pipefail
cd "$(dirname "$0")/.."
database=$1
logs=$(dirname "$database")/cases
mkdir -p "$logs"
passed=0
failed=0

for case in tests/cases/*.eco; do
  name=$(basename "$case")
  item=$(sed -n 's/^# Expect: \([a-z_]*\) FAIL$/\1/p' "$case")
  shows=$(sed -n 's/^# Shows: //p' "$case")
  log=$logs/$name.log
  echo "case $name: expecting a failure on $item"
  ECO_START=$database ECO_OUTPUT=$database ECO_EDIT=$case ECO_REPORTS=$logs/${name%.eco} \
    openroad -exit -no_splash eco/touched.tcl > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^$item FAIL" "$log" && grep -Fq "${shows:-$item FAIL}" "$log"; then
    grep "^$item FAIL" "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "  not seen: exit $status, log in $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
