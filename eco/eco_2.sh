#!/usr/bin/env bash
# ECO 2 stage of sched

set -euo pipefail
cd "$(dirname "$0")/.."

build=${ECO_BUILD:-build/eco_2}
release=${ECO_RELEASE:-build/eco_1/final}
openroad=(timeout "${TIMEOUT:-4h}" openroad -no_init -no_splash -exit -threads "${THREADS:-8}")
attempts=${ECO_ATTEMPTS:-8}
mkdir -p "$build/logs" "$build/reports"

# Connect the spares
echo "eco_2: connecting the spare gates"
env ECO_BUILD="$build" "${openroad[@]}" -log "$build/logs/eco_2.log" eco/eco_2.tcl

# Route, splice and check until no violation involves a routed net
# The first route takes the touched nets from the connected DEF. A route or a
# check that finds held nets in a violation releases them, and the next route
# starts from the last spliced DEF with only the nets of those violations.
base=$build/eco_2_open.def
cp "$build/eco_2_touched.txt" "$build/eco_2_batch_1.txt"
for attempt in $(seq 1 "$attempts"); do
  batch=$build/eco_2_batch_$attempt.txt
  next=$build/eco_2_batch_$((attempt + 1)).txt
  rm -f "$build/eco_2_next_batch.txt"
  echo "eco_2: route $attempt, $(wc -l < "$batch") nets from $(basename "$base")"
  if ! env ECO_BUILD="$build" ECO_BASE="$base" ECO_BATCH="$batch" "${openroad[@]}" \
      -log "$build/logs/eco_2_route_$attempt.log" eco/eco_2_route.tcl; then
    grep -q 'ECO route: releasing' "$build/logs/eco_2_route_$attempt.log" || { echo "eco_2: FAIL: route $attempt"; exit 1; }
    mv "$build/eco_2_next_batch.txt" "$next"
    continue
  fi
  spliced=$build/eco_2_spliced_$attempt.def
  "${PYTHON_EXE:-python3}" eco/eco_2_splice.py "$base" "$build/eco_2_routed.def" "$release/6_final.def" \
    "$build/eco_2_touched.txt" "$spliced" "$build/reports/eco_2_changes.rst" \
    --released "$build/eco_2_released.txt" --batch "$batch"
  cp "$spliced" "$build/eco_2_spliced.def"
  echo "eco_2: database and design rule check $attempt"
  if env ECO_BUILD="$build" "${openroad[@]}" -log "$build/logs/eco_2_finish_$attempt.log" eco/eco_2_finish.tcl; then
    echo "eco_2: done after $attempt routes"
    exit 0
  fi
  grep -q 'route again with' "$build/logs/eco_2_finish_$attempt.log" || { echo "eco_2: FAIL: database $attempt"; exit 1; }
  mv "$build/eco_2_next_batch.txt" "$next"
  base=$spliced
done
echo "eco_2: FAIL: violations with held nets left after $attempts routes"
exit 1
