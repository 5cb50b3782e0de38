#!/usr/bin/env bash
# Bad abstracts for the footprint check
set -u -o pipefail
if [ $# -lt 2 ]; then
  echo "usage: $0 RECORD LEF [WORK]"
  exit 2
fi
record=$(realpath -m "$1")
good=$(realpath -m "$2")
work=$(realpath -m "${3:-build/footprint/cases}")
cd "$(dirname "$0")/.."
passed=0
failed=0

if [ ! -s "$good" ]; then
  echo "footprint cases: the good abstract $good is missing or empty, no case run"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$work"
find "$work" -maxdepth 1 \( -name "*.lef" -o -name "*.log" \) ! -path "$good" -delete

# Pick the first signal pin with a port on M4, the first layer of the west and east edges
pin=$(awk '$1 == "PIN" {name = $2; use = ""}
  $1 == "USE" {use = $2}
  $1 == "PORT" {port = 1}
  $1 == "END" && NF == 1 {port = 0}
  port && $1 == "LAYER" && $2 == "M4" && use == "SIGNAL" {print name; exit}' "$good")
if [ -z "$pin" ]; then
  echo "footprint cases: $good has no signal pin on M4, no case run"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "footprint cases: good abstract $good, edited pin $pin"

# Edit the good abstract inside the pin's section only
edit_pin() {
  awk -v pin="$pin" "\$1 == \"PIN\" && \$2 == pin {inside = 1} $1 {print} \$1 == \"END\" && \$2 == pin {inside = 0}" "$good"
}

# Run the check on one abstract and compare its exit status and output with the case's
run_case() {
  local name=$1 expected=$2 text=$3 lef=$4
  local log=$work/$name.log
  echo "case $name: expecting exit $expected and '$text'"
  if [ -f "$lef" ] && [ "$lef" != "$good" ] && cmp -s "$lef" "$good"; then
    echo "  not run: the edit changes nothing"
    failed=$((failed + 1))
    return
  fi
  python3 scripts/footprint_check.py "$record" "$lef" > "$log" 2>&1
  local status=$?
  local line
  # Expect exactly one difference for a bad pin or outline
  if [ "$expected" -eq 1 ] && ! grep -q "^FOOTPRINT CHECK FAIL: 1 difference " "$log"; then
    echo "  NOT as expected: exit $status, not exactly one difference, log in $log"
    grep -E "^  |FOOTPRINT CHECK" "$log" | head -5 | sed 's/^/  /'
    failed=$((failed + 1))
  elif line=$(grep -F -m1 -- "$text" "$log") && [ $status -eq "$expected" ]; then
    echo "  $line"
    echo "  as expected (exit $status), log in $log"
    passed=$((passed + 1))
  else
    echo "  NOT as expected: exit $status, log in $log"
    grep -E "^  |FOOTPRINT CHECK" "$log" | head -5 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

# Check the good abstract
run_case good 0 "FOOTPRINT CHECK PASS" "$good"

# Move the pin one M4 track (0.048 um) along its edge
edit_pin 'inside && $1 == "RECT" {$3 = sprintf("%.3f", $3 + 0.048); $5 = sprintf("%.3f", $5 + 0.048)}' \
  > "$work/moved.lef"
run_case moved 1 "pin $pin moved by (0, 0.048) um at the" "$work/moved.lef"

# Put the pin on M6 in the same place
edit_pin 'inside && $1 == "LAYER" && $2 == "M4" {$2 = "M6"}' > "$work/layer.lef"
run_case layer 1 "pin $pin on M6, the release has M4" "$work/layer.lef"

# Remove the pin's section
awk -v pin="$pin" '$1 == "PIN" && $2 == pin {skip = 1} !skip {print} $1 == "END" && $2 == pin {skip = 0}' "$good" \
  > "$work/removed.lef"
run_case removed 1 "pin $pin missing" "$work/removed.lef"

# Add a copy of the pin under a new name
awk -v pin="$pin" '{print}
  $1 == "PIN" && $2 == pin {inside = 1}
  inside {
    ending = $1 == "END" && $2 == pin
    if (($1 == "PIN" || $1 == "END") && $2 == pin) $2 = "spare_in"
    copy = copy $0 "\n"
    if (ending) {inside = 0; printf "%s", copy}
  }' "$good" > "$work/added.lef"
run_case added 1 "pin spare_in added" "$work/added.lef"

# Widen the outline by 0.036 um
awk '$1 == "PIN" {pins = 1} !pins && $1 == "SIZE" {$2 = sprintf("%.3f", $2 + 0.036)} {print}' "$good" \
  > "$work/outline.lef"
run_case outline 1 "outline   SIZE" "$work/outline.lef"

# Feed unreadable abstracts, each of which must end in exit 2
edit_pin 'inside && $1 == "DIRECTION" {print; print "    ANTENNAGATEAREA 0.5 ;"; next}' > "$work/unparsed.lef"
run_case unparsed 2 "unparsed line in PIN $pin" "$work/unparsed.lef"

awk '$1 == "PIN" {skip = $2} skip == "" {print} $1 == "END" && $2 == skip {skip = ""}' "$good" > "$work/no_pins.lef"
run_case no_pins 2 "has no PIN section" "$work/no_pins.lef"

head -n $(($(wc -l < "$good") / 2)) "$good" > "$work/cut.lef"
run_case cut 2 "it is cut short" "$work/cut.lef"

run_case missing 2 "can't be read" "$work/missing.lef"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
