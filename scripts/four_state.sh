#!/usr/bin/env bash
# Four-state reset check of sched

set -euo pipefail
cd "$(dirname "$0")/.."

work=${FOUR_STATE_WORK:-build/checks/four_state}
timeout=${FOUR_STATE_TIMEOUT:-900}

fail() {
  echo "four_state: FAIL: $*"
  exit 1
}

for tool in iverilog vvp jq timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# Collect the RTL and the macro models
design=${DESIGN_JSON:-design.json}
root=${SOURCE_ROOT:+${SOURCE_ROOT%/}/}
[[ -f $design ]] || fail "no design description $design"
mapfile -t rtl < <(jq -r '.files[]' "$design")
[[ ${#rtl[@]} -gt 0 ]] || fail "no RTL files in $design"
sources=("${rtl[@]}" "${root}tb/macros/fakeregfile_64x64.sv" "${root}tb/macros/fakeregfile_128x64.sv"
  "${root}tests/four_state/four_state_tb.sv")
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "no file $file"
done
mkdir -p "$work"

# Compile
echo "four_state: compiling ${#rtl[@]} RTL files with iverilog -g2012"
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb "${sources[@]}" >"$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "iverilog stopped, see $work/compile.log"
fi
echo "four_state: $(grep -c . "$work/compile.log" || true) compiler messages in $work/compile.log"

# Run, passing plusargs such as +skip_reset=ring to the testbench
echo "four_state: simulating ${*:-without plusargs}"
status=0
timeout "$timeout" vvp -n "$work/four_state.vvp" "$@" >"$work/simulation.log" 2>&1 || status=$?
grep "^four_state_tb:" "$work/simulation.log" | head -40 || true
[[ $status -ne 124 ]] || fail "vvp timed out after $timeout s"

# An RTL assertion that fires or a call that vvp cannot run is a miss too
grep -E -m 5 "^ERROR|^FATAL|Error:|not runnable" "$work/simulation.log" || true
assertions=$(grep -c "^ERROR:" "$work/simulation.log" || true)
[[ $assertions -eq 0 ]] || fail "$assertions RTL assertion messages, see $work/simulation.log"
[[ $status -eq 0 ]] || fail "vvp exited with $status, see $work/simulation.log"
grep -qx "four_state_tb: pass" "$work/simulation.log" || fail "no pass line in $work/simulation.log"
echo "four_state: pass"
