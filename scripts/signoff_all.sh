#!/usr/bin/env bash
# Sign-off run and the project's own checks
set -u -o pipefail
cd "$(dirname "$0")/.."
# Arguments: database, sign-off configuration, sign-off folder, folder of the own checks' logs
database=${1:-build/flow/results/asap7/dba_engine/base/6_final.odb}
config=${2:-signoff/dba_engine.toml}
out=${3:-build/signoff/full}
logs=${4:-build/signoff/own}
mkdir -p "$logs"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
variant=$(basename "$(dirname "$database")")
results=()
status=0

# Runs one own check; a miss listed in signoff/pending under the check's key stays open
own_check() {
  local key=$1
  shift
  echo "== $key"
  if "$@" > "$logs/$key.log" 2>&1; then
    results+=("$key PASS")
  elif grep -q "^$key " signoff/pending; then
    results+=("$key OPEN (listed in signoff/pending)")
  else
    results+=("$key FAIL")
    status=1
  fi
  tail -n 25 "$logs/$key.log"
}

# Run sign-off in full
echo "== signoff"
signoff run "$config" -D variant="$variant" ${SIGNOFF_ARGS:-} --out "$out" 2>&1 | tee "$logs/signoff.log"
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$logs/signoff.log" | tail -n 1)
case $verdict in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
  *) status=1 ;;
esac
results+=("signoff ${verdict:-no verdict}")

# Run the project's own checks on the same database. CORE_PERIOD_PS gives the target check the
# revision's period, and DBA_SCAN_REPORT the chain report that the scan simulation compares with.
# DBA_CLOCK_BASE names the database whose clock wires an ECO revision must keep.
own_check place-check env DBA_DB="$database" DBA_SETTINGS=flow/config.mk openroad -exit -no_splash scripts/place_check.tcl
own_check target-check env DBA_DB="$database" openroad -exit -no_splash scripts/target_check.tcl
own_check scan-sim scripts/scan_sim.sh "$database"
own_check xreset scripts/xreset_sim.sh
if [ -n "${DBA_CLOCK_BASE:-}" ]; then
  own_check clock-wires openroad -python -exit -no_splash eco/wire_diff.py --clock "$DBA_CLOCK_BASE" "$database"
fi

echo "== summary"
printf '%s\n' "${results[@]}"
exit $status
