#!/usr/bin/env bash
# Record check on this checkout and on its bad inputs, each judged in a copy of the checkout's tracked
# files: a record with a changed hash, a changed flow script, a changed ECO setting, and no record
set -u -o pipefail
cd "$(dirname "$0")/.."
work=${RECORD_CASES:-build/record_cases}
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
failed=0

# A fresh copy of the tracked files as they stand in the work tree
copy() {
  rm -rf "$work/tree"
  mkdir -p "$work/tree"
  git ls-files -z | tar --null -T - -cf - | tar -xf - -C "$work/tree"
}

# expect NAME pass|fail RECORD: runs the check in the copy and judges its verdict and message
expect() {
  local name=$1 want=$2 record=$3 pattern=${4:-}
  local log=$work/$name.log
  scripts/record_check.sh "$record" "$work/tree" > "$log" 2>&1
  local status=$?
  if [ "$want" = pass ] && [ $status -eq 0 ] && grep -qx 'RECORD CHECK PASS' "$log"; then
    echo "$name: passed as expected"
  elif [ "$want" = fail ] && [ $status -ne 0 ] && grep -qx 'RECORD CHECK FAIL' "$log" && grep -Eq "$pattern" "$log"; then
    echo "$name: failed as expected"
    grep -E ': FAIL$|not in the record|no record file' "$log" | sed 's/^/  /'
  else
    echo "$name: NOT AS EXPECTED (wanted $want, exit $status), log in $log"
    sed 's/^/  /' "$log"
    failed=$((failed + 1))
  fi
}

copy
expect good pass runs/stage_hashes.txt

awk '$1 == "base" { c = substr($2, 16, 1); $2 = substr($2, 1, 15) (c == "0" ? "1" : "0") } 1' \
  runs/stage_hashes.txt > "$work/record_changed.txt"
expect record-changed fail "$work/record_changed.txt" '^record check: base: .*FAIL'

echo '# a changed line' >> "$work/tree/flow/cts_post.tcl"
expect flow-edit fail runs/stage_hashes.txt '^record check: base: .*FAIL'

copy
sed -i 's/^ECO_PERIOD_PS ?= 1250$/ECO_PERIOD_PS ?= 1300/' "$work/tree/eco/eco.mk"
grep -q '^ECO_PERIOD_PS ?= 1300$' "$work/tree/eco/eco.mk" || { echo "eco-setting: the case could not be made"; failed=$((failed + 1)); }
expect eco-setting fail runs/stage_hashes.txt '^record check: eco: .*FAIL'

copy
expect no-record fail "$work/none.txt" 'no record file'

if [ $failed -eq 0 ]; then
  echo "record check cases: all as expected"
else
  echo "record check cases: $failed not as expected"
  exit 1
fi
