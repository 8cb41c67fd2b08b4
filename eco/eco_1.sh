#!/usr/bin/env bash
# ECO 1 stage of sched

set -euo pipefail
cd "$(dirname "$0")/.."

build=${ECO_BUILD:-build/eco_1}
release=${ECO_RELEASE:-build/sched/final}
openroad=(timeout "${TIMEOUT:-4h}" openroad -no_init -no_splash -exit -threads "${THREADS:-8}")
attempts=${ECO_ATTEMPTS:-8}
mkdir -p "$build/logs" "$build/reports"

# Connect the spares
echo "eco_1: connecting the spare gates"
env ECO_BUILD="$build" "${openroad[@]}" -log "$build/logs/eco_1.log" eco/eco_1.tcl

# Route, splice and check until no violation involves a routed net
# The first route takes the touched nets from the connected DEF. A route or a
# check that finds held nets in a violation releases them, and the next route
# starts from the last spliced DEF with only the nets of those violations.
base=$build/eco_1_open.def
cp "$build/eco_1_touched.txt" "$build/eco_1_batch_1.txt"
for attempt in $(seq 1 "$attempts"); do
  batch=$build/eco_1_batch_$attempt.txt
  next=$build/eco_1_batch_$((attempt + 1)).txt
  rm -f "$build/eco_1_next_batch.txt"
  echo "eco_1: route $attempt, $(wc -l < "$batch") nets from $(basename "$base")"
  if ! env ECO_BUILD="$build" ECO_BASE="$base" ECO_BATCH="$batch" "${openroad[@]}" \
      -log "$build/logs/eco_1_route_$attempt.log" eco/eco_1_route.tcl; then
    grep -q 'ECO route: releasing' "$build/logs/eco_1_route_$attempt.log" || { echo "eco_1: FAIL: route $attempt"; exit 1; }
    mv "$build/eco_1_next_batch.txt" "$next"
    continue
  fi
  spliced=$build/eco_1_spliced_$attempt.def
  "${PYTHON_EXE:-python3}" eco/eco_1_splice.py "$base" "$build/eco_1_routed.def" "$release/6_final.def" \
    "$build/eco_1_touched.txt" "$spliced" "$build/reports/eco_1_changes.rst" \
    --released "$build/eco_1_released.txt" --batch "$batch"
  cp "$spliced" "$build/eco_1_spliced.def"
  echo "eco_1: database and design rule check $attempt"
  if env ECO_BUILD="$build" "${openroad[@]}" -log "$build/logs/eco_1_finish_$attempt.log" eco/eco_1_finish.tcl; then
    echo "eco_1: done after $attempt routes"
    exit 0
  fi
  grep -q 'route again with' "$build/logs/eco_1_finish_$attempt.log" || { echo "eco_1: FAIL: database $attempt"; exit 1; }
  mv "$build/eco_1_next_batch.txt" "$next"
  base=$spliced
done
echo "eco_1: FAIL: violations with held nets left after $attempts routes"
exit 1
