#!/usr/bin/env bash
# Bad views for the view check: each case must fail on the items that it names
set -u -o pipefail
cd "$(dirname "$0")/.."
database=$1
views=$2
check=$3
passed=0
failed=0

for case in tests/cases/view_*.sed; do
  name=$(basename "$case" .sed)
  view=$(sed -n 's/^# View: //p' "$case")
  mapfile -t items < <(sed -n 's/^# Expect: \(.*\) FAIL$/\1/p' "$case")
  if [ -z "$view" ] || [ ${#items[@]} -eq 0 ]; then
    echo "case $name: no '# View: FILE' or '# Expect: ITEM FAIL' line"
    failed=$((failed + 1))
    continue
  fi
  echo "case $name: editing $view, expecting FAIL on: $(printf '%s, ' "${items[@]}" | sed 's/, $//')"

  # Link the good views and replace the edited ones
  work=$check/cases/$name
  rm -rf "$work"
  mkdir -p "$work/views"
  for file in "$views"/*; do
    ln -s "$(realpath "$file")" "$work/views/"
  done
  edited=0
  for file in "$work"/views/$view; do
    [ -L "$file" ] || continue
    good=$(readlink "$file")
    rm "$file"
    sed -f "$case" "$good" > "$file"
    if cmp -s "$file" "$good"; then
      echo "  the edit changes nothing in $(basename "$file")"
    else
      edited=$((edited + 1))
    fi
  done
  if [ $edited -eq 0 ]; then
    echo "  not run: no view was changed"
    failed=$((failed + 1))
    continue
  fi

  # Run the check on the bad views, which must fail on every item named
  log=$work/view_check.log
  python3 scripts/view_check.py --database "$database" --views "$work/views" --flat "$check" --work "$work" > "$log" 2>&1
  status=$?
  missing=0
  for item in "${items[@]}"; do
    if line=$(grep -E "^$item +FAIL" "$log"); then
      echo "  $line"
    else
      echo "  not seen: no '$item FAIL' line"
      missing=$((missing + 1))
    fi
  done
  if [ $status -eq 1 ] && [ $missing -eq 0 ]; then
    echo "  failed as expected (exit 1), log in $log"
    passed=$((passed + 1))
  else
    echo "  NOT as expected: exit $status, $missing items not failed, log in $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
