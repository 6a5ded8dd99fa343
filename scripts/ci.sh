#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh
# Integration steps and their tally
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
CONFIG=signoff/leine_acq.toml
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

# ----------------------------------------------------------------------
# Model and function
# ----------------------------------------------------------------------

step model python3 tests/test_model.py
step view make view
step view_limits tclsh scripts/check_view.tcl build/view/*.lib
step function signoff run "$CONFIG" -j "$THREADS" --out build/signoff/ci_function \
  --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------
# Flow at full size
# ----------------------------------------------------------------------

step placement make place THREADS="$THREADS"
step early signoff run "$CONFIG" -j "$THREADS" --out build/signoff/ci_early --early build/flow/place.def
step scan_shift make scan-sim
step reset_values make x-sim
step routing make finish THREADS="$THREADS"
step route_results make route-check
step trunks make trunk-report THREADS="$THREADS"
step clock_tree make clock-report THREADS="$THREADS"
step equivalence make equiv-final THREADS="$THREADS"
step views make views THREADS="$THREADS"
step view_models make views-check THREADS="$THREADS"

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
