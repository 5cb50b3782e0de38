#!/usr/bin/env bash
# Scan shift simulation on good and bad databases
set -u -o pipefail
cd "$(dirname "$0")/.."
database=${1:-${DBA_DB:-}}
[ -n "$database" ] || { echo "scan sim cases: no database"; exit 2; }
work=${DBA_SCAN_SIM_DIR:-build/scan_sim}
stem=$(basename "$(dirname "$database")")-$(basename "$database" .odb)
mkdir -p "$work"
passed=0
failed=0

echo "case good: $database, every chain must pass"
log=$work/$stem-good.log
DBA_EDIT= DBA_SCAN_NAME=$stem scripts/scan_sim.sh "$database" > "$log" 2>&1
status=$?
grep -E "^scan sim: (netlist|shift|[0-9]+ chains)|ERROR" "$log" | sed 's/^/  /'
if [ $status -eq 0 ]; then
  echo "  as expected: exit 0, log in $log"
  passed=$((passed + 1))
else
  echo "  NOT as expected: exit $status, log in $log"
  grep -E "FAIL" "$log" | sed 's/^/  /'
  failed=$((failed + 1))
fi

for case in $(grep -l '^# Scan sim: chain [0-9]* FAIL' tests/cases/*.tcl tests/scan_cases/*.tcl 2>/dev/null); do
  name=$(basename "$case" .tcl)
  expected=$(sed -n 's/^# Scan sim: chain \([0-9]*\) FAIL$/\1/p' "$case" | sort -n | tr '\n' ' ')
  echo "case $name: $case, chains ${expected}must fail"
  log=$work/$stem-$name.log
  DBA_EDIT=$case DBA_SCAN_NAME=$stem-$name scripts/scan_sim.sh "$database" > "$log" 2>&1
  status=$?
  grep -E "^scan sim: ([0-9]+ chains)|ERROR" "$log" | sed 's/^/  /'
  grep -E "^ +[0-9]+ .* FAIL" "$log" | sed 's/^/  /'
  seen=$(awk '$1 ~ /^[0-9]+$/ && / FAIL/ { print $1 }' "$log" | sort -n | tr '\n' ' ')
  if [ $status -eq 1 ] && [ "$seen" = "$expected" ]; then
    echo "  as expected: exit 1, failing chains $seen"
    passed=$((passed + 1))
  else
    echo "  NOT as expected: exit $status, failing chains '${seen}', expected '${expected}', log in $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
