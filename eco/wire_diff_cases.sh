#!/usr/bin/env bash
# Bad inputs for the wire comparison and the clock wire check
set -u -o pipefail
cd "$(dirname "$0")/.."
if [ $# -ne 3 ]; then
  echo "usage: $0 BASE.odb RESULT.odb ALLOWED_NETS.txt"
  exit 2
fi
base=$1
result=$2
allowed=$3
openroad=${OPENROAD_EXE:-openroad}
work=$(dirname "$result")/wire_cases
mkdir -p "$work"
passed=0
failed=0

# Run one comparison and check its exit status and a line of its output
# A line given with its two leading spaces must match a whole line of the output.
expect() {
  local name=$1 status=$2 line=$3
  shift 3
  local log=$work/$name.log
  echo "case $name: expecting exit $status and '$line'"
  "$openroad" -python -exit -no_splash eco/wire_diff.py "$@" > "$log" 2>&1
  local got=$?
  local match=-Fq
  case $line in
    "  "*) match=-Fxq ;;
  esac
  if [ $got -eq "$status" ] && grep $match -- "$line" "$log"; then
    grep -F -- "$line" "$log" | head -3 | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "  not seen: exit $got, log in $log"
    failed=$((failed + 1))
  fi
}

# Pass the result against its own list
expect kept 0 ": PASS" --encoding --allowed "$allowed" "$base" "$result"

# Add a stub to the wire of a kept net
echo "case altered: writing $work/altered.odb"
if WIRE_INPUT=$result WIRE_OUTPUT=$work/altered.odb WIRE_ALLOWED=$allowed \
    "$openroad" -exit -no_splash tests/wire_cases/alter_wire.tcl > "$work/altered_write.log" 2>&1; then
  victim=$(sed -n 's/^Wire case: \(.*\) given a stub .*/\1/p' "$work/altered_write.log")
  expect altered 1 "  differs: $victim" --allowed "$allowed" "$base" "$work/altered.odb"
  expect altered_verdict 1 "1 outside the" --allowed "$allowed" "$base" "$work/altered.odb"
else
  echo "  the altered database was not written, log in $work/altered_write.log"
  failed=$((failed + 1))
fi

# Check the clock nets' wires: the result against the base passes, a stub on a clock wire fails
clock_ports=${WIRE_CLOCK_PORTS:-core_clk ahb_hclk}
expect clock_kept 0 ": PASS" --clock "$base" "$result" --clock-ports $clock_ports
echo "case clock_altered: writing $work/clock_altered.odb"
if WIRE_INPUT=$result WIRE_OUTPUT=$work/clock_altered.odb WIRE_CLOCK="$clock_ports" \
    "$openroad" -exit -no_splash tests/wire_cases/alter_wire.tcl > "$work/clock_altered_write.log" 2>&1; then
  victim=$(sed -n 's/^Wire case: \(.*\) given a stub .*/\1/p' "$work/clock_altered_write.log")
  expect clock_altered 1 "  differs: $victim" --clock "$base" "$work/clock_altered.odb" --clock-ports $clock_ports
  expect clock_altered_verdict 1 "1 faults: FAIL" --clock "$base" "$work/clock_altered.odb" --clock-ports $clock_ports
else
  echo "  the altered database was not written, log in $work/clock_altered_write.log"
  failed=$((failed + 1))
fi
expect clock_port_missing 2 "clock port core_clk_typo not found" --clock "$base" "$result" --clock-ports core_clk_typo

# Give inputs that cannot be read
echo "not a database" > "$work/text.odb"
expect not_a_database 2 "is not an OpenDB database" "$base" "$work/text.odb"
expect missing_database 2 "cannot read" "$base" "$work/missing.odb"
expect missing_list 2 "No such file" --allowed "$work/missing.txt" "$base" "$result"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
