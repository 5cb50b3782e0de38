#!/usr/bin/env bash
# Record check: the stage hashes of this checkout's flow against those of the layouts whose figures
# runs/signoff.csv holds (runs/stage_hashes.txt, written by make stage-record). A flow input that
# changes a hash means that `make signoff` builds another layout than the one recorded.
# Arguments: the record file (default runs/stage_hashes.txt) and the checkout to judge (default this one).
set -u -o pipefail
record=$(realpath "${1:-runs/stage_hashes.txt}")
tree=${2:-$(dirname "$0")/..}
cd "$tree" || { echo "record check: no checkout at $tree"; echo "RECORD CHECK FAIL"; exit 1; }

if [ ! -f "$record" ]; then
  echo "record check: no record file $record"
  echo "RECORD CHECK FAIL"
  exit 1
fi
if ! now=$(env -u MAKEFLAGS -u MFLAGS make -s --no-print-directory stage-hashes 2>&1); then
  echo "record check: make stage-hashes failed:"
  echo "$now"
  echo "RECORD CHECK FAIL"
  exit 1
fi

status=0
declare -A recorded=()
# Each line of the record is 'REVISION HASH'; '#' starts a comment
while read -r revision hash rest; do
  [ -z "$revision" ] || [ "${revision:0:1}" = "#" ] && continue
  if [ -n "$rest" ] || ! [[ $hash =~ ^[0-9a-f]{16}$ ]]; then
    echo "record check: unparsed record line: $revision $hash $rest"
    status=1
    continue
  fi
  recorded[$revision]=$hash
done < "$record"

seen=0
while read -r revision hash; do
  if ! [[ $hash =~ ^[0-9a-f]{16}$ ]]; then
    echo "record check: unparsed hash line from make stage-hashes: $revision $hash"
    status=1
    continue
  fi
  seen=$((seen + 1))
  if [ -z "${recorded[$revision]:-}" ]; then
    echo "record check: $revision: flow hash $hash, not in the record"
    status=1
  elif [ "${recorded[$revision]}" != "$hash" ]; then
    echo "record check: $revision: flow hash $hash, recorded ${recorded[$revision]}: FAIL"
    status=1
  else
    echo "record check: $revision: flow hash $hash, as recorded"
  fi
  unset "recorded[$revision]"
done <<< "$now"
for revision in "${!recorded[@]}"; do
  echo "record check: $revision: in the record, not given by the flow"
  status=1
done
if [ $seen -ne 2 ]; then
  echo "record check: expected 2 revisions from make stage-hashes, read $seen"
  status=1
fi

if [ $status -eq 0 ]; then echo "RECORD CHECK PASS"; else echo "RECORD CHECK FAIL"; fi
exit $status
