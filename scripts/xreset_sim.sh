#!/usr/bin/env bash
# Four-state reset check
set -u -o pipefail
cd "$(dirname "$0")/.."

case_file=${1:-}
work=build/xreset/${case_file:+case_}$(basename "${case_file:-good}" | sed 's/\.[^.]*$//')
limit=${XRESET_TIMEOUT:-150}

fail() {
  echo "xreset: $*"
  echo "XRESET FAIL"
  exit 1
}

step_time() {
  echo "  $1 took $((SECONDS - step_start)) s"
}

# Check the tools
for tool in yosys iverilog vvp python3 yosys-config; do
  command -v $tool > /dev/null || fail "$tool not found"
done
library=$(yosys-config --datdir)
for model in "$library/simcells.v" "$library/simlib.v"; do
  [ -f "$model" ] || fail "$model not found"
done

# Collect the design files
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "design.json unreadable"
files=$(python3 scripts/design_files.py files) || fail "no file list"
includes=$(python3 scripts/design_files.py inc) || fail "no include list"
macros=$(python3 -c 'import json; print(" ".join("macros/%s.sv" % m for m in json.load(open("design.json"))["macros"]))') \
  || fail "no macro list"
[ -n "$files" ] || fail "design.json lists no RTL"
for file in $files $macros scripts/xreset_cells.v scripts/xreset_tb.v scripts/xreset_netlist.tcl; do
  [ -f "$file" ] || fail "$file not found"
done

rm -rf "$work"
mkdir -p "$work"
echo "xreset: work folder $work"

# Apply the case to a copy of the file that it names
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "$case_file not found"
  target=$(sed -n 's/^# File: //p' "$case_file")
  [ -n "$target" ] || fail "$case_file has no '# File:' line"
  [ -f "$target" ] || fail "$target, named by $case_file, not found"
  patched=$work/$(basename "$target")
  sed -f "$case_file" "$target" > "$patched" || fail "sed rejected $case_file"
  if cmp -s "$target" "$patched"; then
    fail "$case_file changed nothing in $target"
  fi
  echo "xreset: case $case_file applied to $target"
  diff "$target" "$patched" | sed 's/^/  /'
  files=$(echo "$files" | tr ' ' '\n' | sed "s|^$(pwd -P)/$target\$|$(pwd -P)/$patched|" | tr '\n' ' ')
  echo "$files" | grep -q "$patched" || fail "$target is not in the design file list"
fi

# Build the generic netlist
echo "xreset: netlist of $top"
step_start=$SECONDS
XRESET_TOP=$top XRESET_FILES=$files XRESET_INCLUDES=$includes XRESET_MACROS=$macros XRESET_NETLIST=$work/netlist.v \
  timeout "$limit" yosys -q -l "$work/yosys.log" -c scripts/xreset_netlist.tcl > /dev/null 2>&1
status=$?
[ $status -eq 124 ] && fail "yosys timed out after $limit s"
[ $status -eq 0 ] || fail "yosys failed, log in $work/yosys.log: $(grep -m1 -E 'ERROR|rror:' "$work/yosys.log")"
[ -s "$work/netlist.v" ] || fail "yosys wrote no netlist"
grep -E '^ +[0-9]+ +(xreset_register|ICGx1|fake|\$_)' "$work/cells.txt" | sed 's/^ */  /'
step_time netlist

# Compile the bench
echo "xreset: compile"
step_start=$SECONDS
iverilog -g2012 -o "$work/sim.vvp" -s xreset_tb scripts/xreset_tb.v "$work/netlist.v" scripts/xreset_cells.v \
  $macros -l "$library/simcells.v" -l "$library/simlib.v" > "$work/compile.log" 2>&1 \
  || { sed 's/^/  /' "$work/compile.log" | head -20; fail "iverilog failed, log in $work/compile.log"; }
step_time compile

# Run and take the verdict from the bench
echo "xreset: simulate"
step_start=$SECONDS
timeout "$limit" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
sed 's/^/  /' "$work/sim.log"
step_time simulation
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -qx 'XRESET PASS' "$work/sim.log" || fail "no passing verdict in $work/sim.log"
echo "XRESET PASS"
