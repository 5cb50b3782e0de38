#!/usr/bin/env bash
# Scan shift simulation
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

database=${1:-${DBA_DB:-}}
report=${2:-${DBA_SCAN_REPORT:-}}
simulator=${DBA_SCAN_SIM:-verilator}
corner=${DBA_SCAN_CORNER:-TT}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
work=${DBA_SCAN_SIM_DIR:-$root/build/scan_sim}

error() {
  echo "scan sim: ERROR: $*"
  exit 2
}

[ -n "$database" ] || error "no database: give it as the argument or DBA_DB"
[ -f "$database" ] || error "database $database not found"
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
if [ -z "$report" ]; then
  guess=$(dirname "$database" | sed 's#/results/#/reports/#')/scan_chains.txt
  [ "$guess" != "$(dirname "$database")/scan_chains.txt" ] && [ -f "$guess" ] && report=$guess
fi
if [ "$report" = none ]; then
  report=
elif [ -n "$report" ]; then
  [ -f "$report" ] || error "chain report $report not found"
fi
case $simulator in
  verilator|icarus) ;;
  *) error "DBA_SCAN_SIM is $simulator, not verilator or icarus" ;;
esac
[ -d "$lib_dir" ] || error "no Liberty folder $lib_dir"
for tool in openroad yosys python3 $([ "$simulator" = icarus ] && echo "iverilog vvp" || echo verilator); do
  command -v "$tool" > /dev/null || error "$tool not found"
done
edit_tag=
if [ -n "${DBA_EDIT:-}" ]; then
  [ -f "$DBA_EDIT" ] || error "edit $DBA_EDIT not found"
  DBA_EDIT=$(cd "$(dirname "$DBA_EDIT")" && pwd)/$(basename "$DBA_EDIT")
  edit_tag=-$(basename "$DBA_EDIT" .tcl)
fi
name=${DBA_SCAN_NAME:-$(basename "$(dirname "$database")")-$(basename "$database" .odb)$edit_tag}
run=$work/$name
mkdir -p "$run" "$work/lib" || error "cannot make $run"

now() { date +%s.%N; }
elapsed() { awk -v a="$1" -v b="$(now)" 'BEGIN { printf "%.1f", b - a }'; }
step() { echo "scan sim: $*"; }

step "database $database"
step "chain report ${report:-none, the netlist trace sets the lengths}"
[ -n "${DBA_EDIT:-}" ] && step "database edited in memory by $DBA_EDIT"
step "work folder $run, simulator $simulator"

# 1. Gate netlist, masters, macro black boxes and chain trace
start=$(now)
rm -f "$run/netlist.v" "$run/masters.txt" "$run/chains.txt" "$run/blackboxes.v"
DBA_DB=$database DBA_SCAN_OUT=$run DBA_EDIT=${DBA_EDIT:-} \
  openroad -exit -no_splash "$root/scripts/scan_netlist_write.tcl" > "$run/netlist.log" 2>&1
status=$?
grep '^Scan netlist' "$run/netlist.log" | sed 's/^/  /'
[ $status -eq 0 ] || error "netlist write failed (exit $status), log in $run/netlist.log"
for file in netlist.v masters.txt chains.txt blackboxes.v; do
  [ -s "$run/$file" ] || [ "$file" = blackboxes.v ] || error "netlist write left no $file, log in $run/netlist.log"
done
step "netlist: $(grep -c '^ [A-Za-z].* (\.' "$run/netlist.v") instances in $(elapsed "$start") s"

# 2. Expected length and polarity of each chain
arguments=(--chains "$run/chains.txt" --out "$run/expect.txt")
[ -n "$report" ] && arguments+=(--report "$report")
longest=$(python3 "$root/scripts/scan_sim.py" expect "${arguments[@]}") || error "expected chains not made"
chains=$(wc -l < "$run/expect.txt")
[ "$chains" -gt 0 ] || error "the netlist has no scan_out port"
edges=${DBA_SCAN_EDGES:-$((longest > 0 ? 2 * longest + 100 : 4096))}

# 3. Cell models, cell test and testbench ports
start=$(now)
python3 "$root/scripts/scan_sim.py" models --masters "$run/masters.txt" --lib-dir "$lib_dir" --corner "$corner" \
  --work "$work/lib" --out "$run/cells.v" | sed 's/^/  /'
[ $? -eq 0 ] && [ -s "$run/cells.v" ] || error "cell models not made"
python3 "$root/scripts/scan_sim.py" celltest --masters "$run/masters.txt" --out "$run/scan_cell_test.sv" \
  || error "cell test not made"
python3 "$root/scripts/scan_sim.py" ports --netlist "$run/netlist.v" --out "$run/scan_sim_ports.svh" \
  || error "testbench ports not made"

# Builds a simulation: build NAME TOP SOURCES... ; leaves the command to run in $simulation
build() {
  local target=$1 top=$2
  shift 2
  local folder=$run/$target
  local stamp
  stamp=$( (echo "$simulator $top $chains"; cat "$0" "$@") | sha256sum | cut -c1-16)
  if [ -f "$folder/stamp" ] && [ "$(cat "$folder/stamp")" = "$stamp" ]; then
    echo "  $target: unchanged, build kept"
  else
    rm -rf "$folder"
    mkdir -p "$folder"
    if [ "$simulator" = verilator ]; then
      verilator --binary --timing -O3 -j 0 --top-module "$top" -DSCAN_CHAINS="$chains" -I"$run" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
        --Mdir "$folder" -o sim "$@" > "$folder/build.log" 2>&1 || return 1
    else
      iverilog -g2012 -s "$top" -DSCAN_CHAINS="$chains" -I"$run" -o "$folder/sim" "$@" \
        > "$folder/build.log" 2>&1 || return 1
    fi
    echo "$stamp" > "$folder/stamp"
  fi
  if [ "$simulator" = verilator ]; then
    simulation=("$folder/sim")
  else
    simulation=(vvp -n "$folder/sim")
  fi
}

build cell_test scan_cell_test "$run/cells.v" "$run/scan_cell_test.sv" || error "cell test build failed, log in $run/cell_test/build.log"
"${simulation[@]}" > "$run/cell_test.log" 2>&1
grep -E '^cell test' "$run/cell_test.log" | sed 's/^/  /'
grep -q '^cell test: PASS' "$run/cell_test.log" || error "cell models fail their test, log in $run/cell_test.log"
step "cell models and test in $(elapsed "$start") s"

# 4. Shift simulation
start=$(now)
sources=("$run/cells.v" "$run/netlist.v" "$root/scripts/scan_sim_tb.sv")
[ -s "$run/blackboxes.v" ] && sources+=("$run/blackboxes.v")
build shift scan_sim_tb "${sources[@]}" || error "shift simulation build failed, log in $run/shift/build.log"
step "shift build ($simulator) in $(elapsed "$start") s"
start=$(now)
rm -f "$run/trace.txt"
"${simulation[@]}" +edges="$edges" +trace="$run/trace.txt" > "$run/shift.log" 2>&1
status=$?
grep -q 'shift edges done' "$run/shift.log" && [ $status -eq 0 ] \
  || error "shift simulation did not finish (exit $status), log in $run/shift.log"
step "shift run: $edges edges, $chains chains in $(elapsed "$start") s"

# 5. Verdict per chain
python3 "$root/scripts/scan_sim.py" check --expect "$run/expect.txt" --trace "$run/trace.txt" | tee "$run/result.txt"
status=$?
[ $status -le 1 ] || error "trace check failed"
exit $status
