#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh
# Integration steps and their tally
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"

passed=0
failed=0
failures=()

# One step: name, then the command. A step that cannot run counts as failed.
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
    tail -25 "$LOG_DIR/$name.log"
  fi
  grep -E "^(SIGNOFF|FIGURE|[a-z_]+:.*(FAIL|fail))" "$LOG_DIR/$name.log" | tail -15 || true
}

# A long single-thread step runs beside the others. Its tally is taken
# by step_join, and a step that never ends counts as failed there.
declare -A async_pids async_starts
step_async() {
  local name="$1"
  shift
  echo "=== $name (in the background)"
  async_starts[$name]=$SECONDS
  ( "$@" > "$LOG_DIR/$name.log" 2>&1 ) &
  async_pids[$name]=$!
}

step_join() {
  local name="$1"
  echo "=== $name (joined)"
  if [ -n "${async_pids[$name]:-}" ] && wait "${async_pids[$name]}"; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - async_starts[$name])) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - ${async_starts[$name]:-$SECONDS})) s"
    tail -25 "$LOG_DIR/$name.log" 2>/dev/null
  fi
}

# ----------------------------------------------------------------------
# Model and view
# ----------------------------------------------------------------------

step model python3 tests/test_model.py
step view make view
step view_limits tclsh scripts/check_view.tcl build/view/*.lib

# ----------------------------------------------------------------------
# Each level: function, then the flow at full size
# ----------------------------------------------------------------------

for level in leine_acq leine_acq8; do
  config=signoff/$level.toml
  flow=build/$level/flow
  step "$level.function" signoff run "$config" -j "$THREADS" --out "build/signoff/ci_function_$level" \
    --only lock,design,bench,coverage,mutants
  step "$level.placement" make place LEVEL=$level THREADS="$THREADS"
  step "$level.reset_domains" make reset-domains LEVEL=$level
  step "$level.early" signoff run "$config" -j "$THREADS" --out "build/signoff/ci_early_$level" \
    --early "$flow/place.def"
  step "$level.scan_shift" make scan-sim LEVEL=$level
  step "$level.reset_values" make x-sim LEVEL=$level
  step "$level.routing" make finish LEVEL=$level THREADS="$THREADS"
  step "$level.route_results" make route-check LEVEL=$level
  step_async "$level.idle_edges" make idle-edges LEVEL=$level
  step "$level.trunks" make trunk-report LEVEL=$level THREADS="$THREADS"
  step "$level.clock_tree" make clock-report LEVEL=$level THREADS="$THREADS"
  step "$level.spares" make spare-report LEVEL=$level THREADS="$THREADS"
  step "$level.equivalence" make equiv-final LEVEL=$level THREADS="$THREADS"
  step "$level.reset_race" make reset-race LEVEL=$level THREADS="$THREADS"
  step "$level.views" make views LEVEL=$level THREADS="$THREADS"
  step "$level.view_models" make views-check LEVEL=$level THREADS="$THREADS"
done

for level in leine_acq leine_acq8; do
  step_join "$level.idle_edges"
done

step reset_domains_fault make reset-domains-fault LEVEL=leine_acq THREADS="$THREADS"
step layer_diff_faults "${PYTHON_EXE:-/opt/eda/bin/python3}" tests/faults/layer_diff_bad.py --base build/leine_acq/flow/leine_acq.gds
step wire_diff_faults "${PYTHON_EXE:-/opt/eda/bin/python3}" tests/faults/def_wire_diff_bad.py

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
