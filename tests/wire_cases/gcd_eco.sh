#!/usr/bin/env bash
# ECO routing trial on ORFS gcd
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${ECO_WORK:-/var/cache/kyushu/eco-small}
threads=${ECO_THREADS:-4}
buffers=${ECO_BUFFERS:-4}
resizes=${ECO_RESIZES:-2}
design=$work/results/asap7/gcd
reports=$work/reports/asap7/gcd
export TMPDIR=/tmp
export ECO_CLOCK_PORTS=clk WIRE_CLOCK_PORTS=clk
mkdir -p "$work"

# The base is built with the stock configuration, and the ECO steps read two corners (gcd.mk)
orfs() {
  local config=$root/tests/wire_cases/gcd.mk variant=$1
  shift
  [ "$variant" = base ] && config=$FLOW_HOME/designs/asap7/gcd/config.mk
  env -u MAKEFLAGS make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$config" \
    WORK_HOME="$work" NUM_CORES="$threads" FLOW_VARIANT="$variant" "$@"
}

step() {
  echo "== $(date +%H:%M:%S) $*"
}

# Build the base to a routed database
if [ ! -f "$design/base/5_route.odb" ]; then
  step "base: ORFS gcd to detailed routing and fill in $work"
  orfs base route > "$work/base.log" 2>&1 || { echo "base build failed, log in $work/base.log"; exit 1; }
fi
base=$design/base/5_route.odb

# Make the small ECO on the routed base
step "ECO: $buffers hold buffers and $resizes cells sized up"
mkdir -p "$design/eco"
ECO_INPUT=$base ECO_REPAIRED=$design/eco/5_eco_repaired.odb ECO_SDC=$design/base/5_route.sdc \
  ECO_BUFFERS=$buffers ECO_RESIZES=$resizes ECO_THREADS=$threads \
  orfs eco run RUN_SCRIPT="$root/tests/wire_cases/eco_buffers.tcl" RUN_LOG_NAME_STEM=eco_buffers \
  | grep '^Small ECO' || exit 1

# Route the changed nets only, then every signal net, from the same repaired database
for method in changed every; do
  script=$root/eco/route_changed.tcl
  [ $method = every ] && script=$root/eco/route.tcl
  step "route: $(basename "$script") into eco_$method"
  mkdir -p "$design/eco_$method"
  start=$(date +%s)
  ECO_INPUT=$base ECO_REPAIRED=$design/eco/5_eco_repaired.odb ECO_OUTPUT=$design/eco_$method/6_final.odb \
    ECO_REPORTS=$reports/eco_$method DBA_SDC_FILE=$design/base/5_route.sdc DBA_FLOW=$root/flow ECO_THREADS=$threads \
    orfs eco_$method run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=eco_route > "$work/eco_$method.log" 2>&1
  status=$?
  grep -E '^ECO route|^wire diff|^ECO timing|took|left' "$work/eco_$method.log" | grep -v '^\[INFO' | sed 's/^/  /'
  echo "  eco_$method: exit $status, $(( $(date +%s) - start )) s"
  [ $status -eq 0 ] || exit 1
done

# Count the nets whose wires differ from the base
for method in changed every; do
  step "wire diff: base against eco_$method"
  openroad -python -exit -no_splash "$root/eco/wire_diff.py" --limit 5 "$base" "$design/eco_$method/6_final.odb" \
    2>&1 | grep -v ORD-0039 | sed 's/^/  /'
  [ ${PIPESTATUS[0]} -eq 0 ] || exit 1
done

# Write the GDS of the base and of both results, and run the kit's DRC deck on each
for variant in base changed every; do
  source_db=$design/eco_$variant/6_final.odb
  [ $variant = base ] && source_db=$base
  step "DRC: $variant"
  mkdir -p "$design/gds_$variant" "$reports/gds_$variant"
  cp "$source_db" "$design/gds_$variant/6_1_fill.odb"
  cp "$design/base/5_route.sdc" "$design/gds_$variant/6_1_fill.sdc"
  cp "$design/base/5_route.sdc" "$design/gds_$variant/6_final.sdc"
  orfs gds_$variant do-6_report do-gds > "$work/gds_$variant.log" 2>&1 \
    || { echo "  GDS of $variant failed, log in $work/gds_$variant.log"; exit 1; }
  klayout -zz -rd in_gds="$design/gds_$variant/6_final.gds" -rd report_file="$reports/gds_$variant/6_drc.lyrdb" \
    -r "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc" > "$work/drc_$variant.log" 2>&1 \
    || { echo "  DRC of $variant failed, log in $work/drc_$variant.log"; exit 1; }
  echo "  $variant: $(grep -c '<item>' "$reports/gds_$variant/6_drc.lyrdb") DRC markers"
done

# Run the changed-net route again with each bad edit, which it must reject: an .eco file edits the
# routed result, a .pre file the repaired design before its nets are sorted
failed=0
for case in "$root"/tests/wire_cases/route_*.eco "$root"/tests/wire_cases/route_*.pre; do
  name=$(basename "$case")
  name=${name%.*}
  shows=$(sed -n 's/^# Shows: //p' "$case")
  edit=ECO_EDIT
  [ "${case##*.}" = pre ] && edit=ECO_PRE_EDIT
  step "case $name: expecting '$shows'"
  mkdir -p "$design/$name"
  (
    export "$edit=$case"
    ECO_INPUT=$base ECO_REPAIRED=$design/eco/5_eco_repaired.odb ECO_OUTPUT=$design/$name/6_final.odb \
      ECO_REPORTS=$reports/$name DBA_SDC_FILE=$design/base/5_route.sdc ECO_THREADS=$threads \
      orfs "$name" run RUN_SCRIPT="$root/eco/route_changed.tcl" RUN_LOG_NAME_STEM=eco_route
  ) > "$work/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -Fq "$shows" "$work/$name.log"; then
    grep -F -e "$shows" -e "Case:" "$work/$name.log" | sed 's/^/  /'
  else
    echo "  not seen: exit $status, log in $work/$name.log"
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ] || exit 1

# Run the cases of the wire comparison on the result
step "cases of the wire comparison"
"$root/eco/wire_diff_cases.sh" "$base" "$design/eco_changed/6_final.odb" "$reports/eco_changed/route_changed_nets.txt" \
  | sed 's/^/  /'
[ ${PIPESTATUS[0]} -eq 0 ] || exit 1
step "done"
