#!/usr/bin/env bash
# Latency check of sched

set -euo pipefail
cd "$(dirname "$0")/.."

work=${LATENCY_WORK:-build/checks/latency}
row_limit=${ROW_LIMIT:-5}
output_limit=${OUTPUT_LIMIT:-5}
build_timeout=${LATENCY_BUILD_TIMEOUT:-900}
run_timeout=${LATENCY_RUN_TIMEOUT:-120}

fail() {
  echo "latency: FAIL: $*"
  exit 1
}

for tool in verilator jq timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for limit in "$row_limit" "$output_limit"; do
  [[ $limit =~ ^[0-9]+$ ]] || fail "limit '$limit' is not a whole number of cycles"
done

# Collect the RTL, the macro models and the clock gate model
design=${DESIGN_JSON:-design.json}
root=${SOURCE_ROOT:+${SOURCE_ROOT%/}/}
[[ -f $design ]] || fail "no design description $design"
mapfile -t rtl < <(jq -r '.files[]' "$design")
[[ ${#rtl[@]} -gt 0 ]] || fail "no RTL files in $design"
sources=("${rtl[@]}" "${root}tb/macros/fakeregfile_64x64.sv" "${root}tb/macros/fakeregfile_128x64.sv"
  "${root}tests/unit/ICGx1_ASAP7_75t_R.sv" "${root}tests/latency/latency_tb.sv")
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "no file $file"
done
rm -rf "$work/obj"
mkdir -p "$work"

# Build
# Optimization is off because the C++ compile, not the run, takes the time.
echo "latency: building ${#rtl[@]} RTL files with $(verilator --version | head -1)"
status=0
timeout "$build_timeout" verilator --binary --timing --assert --timescale 1ns/1ps \
  -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module latency_tb -Mdir "$work/obj" -o latency_tb "${sources[@]}" \
  >"$work/build.log" 2>&1 || status=$?
[[ $status -ne 124 ]] || fail "build timed out after $build_timeout s, see $work/build.log"
if [[ $status -ne 0 || ! -x $work/obj/latency_tb ]]; then
  tail -20 "$work/build.log"
  fail "verilator stopped with $status, see $work/build.log"
fi
echo "latency: built $work/obj/latency_tb"

# Run
echo "latency: simulating three epochs"
status=0
timeout "$run_timeout" "$work/obj/latency_tb" >"$work/simulation.log" 2>&1 || status=$?
grep -E "^latency(_tb)?:" "$work/simulation.log" || true
[[ $status -ne 124 ]] || fail "simulation timed out after $run_timeout s, see $work/simulation.log"
grep -E -m 5 "%Error|%Fatal" "$work/simulation.log" || true

# Gather every miss, so that a failed run still shows which figure is off
misses=()
[[ $status -eq 0 ]] || misses+=("simulation exited with $status, see $work/simulation.log")
grep -qx "latency_tb: done" "$work/simulation.log" || misses+=("no done line in $work/simulation.log")

# Parse the row figures
number='([0-9]+)'
row_line=$(grep -E "^latency: row " "$work/simulation.log" || true)
declare -A bank_min bank_max
if [[ $row_line =~ ^latency:\ row\ $number\ to\ $number\ cycles\ over\ $number\ rows\ \(banks\ seen\ $number\ of\ 16\)$ ]]; then
  row_min=${BASH_REMATCH[1]}
  row_max=${BASH_REMATCH[2]}
  rows=${BASH_REMATCH[3]}
  banks_seen=${BASH_REMATCH[4]}
  [[ $rows -gt 0 ]] || misses+=("no rows measured")
  while read -r line; do
    if [[ ! $line =~ ^latency:\ bank\ ([AB][0-7])\ row\ $number\ to\ $number\ cycles\ over\ $number\ rows$ ]]; then
      misses+=("unparsed bank line '$line'")
    elif [[ -n ${bank_min[${BASH_REMATCH[1]}]:-} ]]; then
      misses+=("bank ${BASH_REMATCH[1]} reported twice")
    else
      bank_min[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
      bank_max[${BASH_REMATCH[1]}]=${BASH_REMATCH[3]}
      [[ ${BASH_REMATCH[4]} -gt 0 ]] || misses+=("bank ${BASH_REMATCH[1]} has no rows")
    fi
  done < <(grep -E "^latency: bank " "$work/simulation.log")
  [[ $banks_seen -eq 16 && ${#bank_min[@]} -eq 16 ]] \
    || misses+=("only $banks_seen banks seen and ${#bank_min[@]} bank figures, of 16")

  # Check that each bank holds one figure and all banks the same
  for bank in $(printf '%s\n' "${!bank_min[@]}" | sort); do
    [[ ${bank_min[$bank]} -eq ${bank_max[$bank]} ]] \
      || misses+=("row latency of bank $bank varies from ${bank_min[$bank]} to ${bank_max[$bank]} cycles")
  done
  if [[ $row_min -ne $row_max ]]; then
    common=$(printf '%s\n' "${bank_max[@]}" | sort | uniq -c | sort -k1,1nr | awk 'NR == 1 {print $2}')
    odd=$(for bank in $(printf '%s\n' "${!bank_max[@]}" | sort); do
      [[ ${bank_max[$bank]} -eq $common ]] || echo "$bank at ${bank_max[$bank]}"
    done | paste -sd, | sed 's/,/, /g')
    misses+=("row latency differs between banks, $common cycles but $odd")
  fi
  [[ $row_max -le $row_limit ]] || misses+=("row latency $row_max cycles above $row_limit")
else
  misses+=("no row figure in $work/simulation.log")
fi

# Parse the output figure
output_line=$(grep -E "^latency: output " "$work/simulation.log" || true)
if [[ $output_line =~ ^latency:\ output\ $number\ to\ $number\ cycles\ over\ $number\ strobes$ ]]; then
  output_min=${BASH_REMATCH[1]}
  output_max=${BASH_REMATCH[2]}
  strobes=${BASH_REMATCH[3]}
  [[ $strobes -gt 0 ]] || misses+=("no strobes measured")
  [[ $output_max -le $output_limit ]] || misses+=("output latency $output_max cycles above $output_limit")
  [[ $output_min -eq $output_max ]] || echo "latency: output latency varies from $output_min to $output_max cycles"
else
  misses+=("no output figure in $work/simulation.log")
fi

if [[ ${#misses[@]} -gt 0 ]]; then
  printf 'latency: FAIL: %s\n' "${misses[@]}"
  exit 1
fi
echo "latency: PASS row $row_max cycles (16 banks), output $output_max cycles"
