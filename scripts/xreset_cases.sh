#!/usr/bin/env bash
# Reset check on the design and on its bad inputs
set -u -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/xreset
failed=0

# Run the design, which must pass
echo "design: expecting XRESET PASS"
log=build/xreset/good.log
start=$SECONDS
scripts/xreset_sim.sh > "$log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -qx 'XRESET PASS' "$log"; then
  echo "  passed in $((SECONDS - start)) s"
else
  echo "  FAILED (exit $status), log in $log"
  grep -E 'FAIL|xreset:' "$log" | sed 's/^/  /'
  failed=$((failed + 1))
fi

# Run each case, which must fail on an unknown output
for case in tests/cases/xreset_*; do
  echo "case $(basename "$case"): expecting XRESET FAIL"
  log=build/xreset/$(basename "${case%.*}").log
  start=$SECONDS
  scripts/xreset_sim.sh "$case" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -Eq 'FAIL +(first unknown|not [01] at edge)' "$log"; then
    echo "  failed as expected in $((SECONDS - start)) s"
    grep -E 'FAIL' "$log" | sed 's/^ */  /'
  else
    echo "  not seen: exit $status, no unknown output reported, log in $log"
    grep -E 'xreset:' "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "xreset cases: all as expected"
else
  echo "xreset cases: $failed not as expected"
fi
[ $failed -eq 0 ]
