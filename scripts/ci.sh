#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : every check of a landing, in two lanes
# -----------------------------------------------------------------------------
# Each step is a make target. A step that fails counts as a listed miss only
# when signoff/pending has a row whose key is the step's name. A sign-off
# step that ends with an open check (failed, but listed in signoff/pending
# under sign-off's own name) counts as a listed miss too, not as a pass. A
# step that cannot run, because the step it needs failed, is judged like a
# failed one.
#
# The testbench, coverage, mutants and fill check steps spend most of their
# time in one C++ build of four jobs each, so they run in a lane of their
# own beside the synthesis and layout lane. Each lane's sign-off runs get a share of the
# cores: the layout itself takes eight threads (flow/config.mk).

set -u

cd "$(dirname "$0")/.."

LOG_DIR=build/ci
PENDING=signoff/pending
SIGNOFF_DIR=build/signoff
mkdir -p "$LOG_DIR"
rm -f "$LOG_DIR"/results_*.txt

FUNCTION_CORES=${CI_FUNCTION_CORES:-7}
LAYOUT_CORES=${CI_LAYOUT_CORES:-8}

ci_start=$SECONDS

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# A row's key is its first word. A missing list lists nothing.
is_listed() {
  grep -qE "^$1([[:space:]]|$)" "$PENDING" 2> /dev/null
}

# The checks of a sign-off report whose status is open, one a line. A report
# that cannot be read prints a line that starts with 'unreadable', and the
# step then fails.
open_checks() {
  python3 - "$1" << 'PY'
import json
import sys

try:
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    checks = report["checks"]
except (OSError, ValueError, KeyError) as error:
    print(f"unreadable report ({error})")
    sys.exit(0)
for name, check in checks.items():
    if check.get("status") == "open":
        print(name)
PY
}

failed_step() {
  local name=$1
  local detail=$2
  if is_listed "$name"; then
    echo "MISS $name ($detail): listed in $PENDING" | tee -a "$RESULTS"
  else
    echo "FAIL $name ($detail)" | tee -a "$RESULTS"
  fi
}

# run_step NAME [--report FOLDER] COMMAND...
# With --report, the step is a sign-off run whose report.json lies in FOLDER.
run_step() {
  local name=$1
  shift
  local report=""
  if [ "${1:-}" = "--report" ]; then
    report=$2/report.json
    shift 2
  fi
  local log="$LOG_DIR/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    local elapsed=$((SECONDS - start))
    local open=""
    if [ -n "$report" ]; then
      open=$(open_checks "$report" | tr '\n' ' ')
    fi
    if [[ "$open" == unreadable* ]]; then
      failed_step "$name" "$elapsed s, $open"
      return 1
    elif [ -n "$open" ]; then
      echo "MISS $name ($elapsed s): sign-off leaves ${open% } open, listed in $PENDING" \
        | tee -a "$RESULTS"
    elif is_listed "$name"; then
      echo "FAIL $name ($elapsed s): passes, but $PENDING still lists it" | tee -a "$RESULTS"
    else
      echo "PASS $name ($elapsed s)" | tee -a "$RESULTS"
    fi
    return 0
  fi
  tail -25 "$log"
  failed_step "$name" "$((SECONDS - start)) s, log $log"
  return 1
}

# Steps that need one that failed are not run, and fail
skip_steps() {
  local reason=$1
  shift
  local name
  for name in "$@"; do
    echo "== $name: not run"
    failed_step "$name" "not run, $reason"
  done
}

# ------------------------------------------------------------------------------
# Views and models, before both lanes
# ------------------------------------------------------------------------------

RESULTS="$LOG_DIR/results_1_views.txt"
run_step library make library cells

# ------------------------------------------------------------------------------
# Function lane: testbench, coverage and mutants
# ------------------------------------------------------------------------------

function_lane() {
  RESULTS="$LOG_DIR/results_2_function.txt"
  export SIGNOFF_CORES=$FUNCTION_CORES
  run_step bench --report $SIGNOFF_DIR/bench make signoff-bench
  run_step coverage --report $SIGNOFF_DIR/coverage make signoff-coverage
  run_step mutants --report $SIGNOFF_DIR/mutants make signoff-mutants
  run_step fill_check make fill-check
  run_step fill_check_planted make fill-check-planted
}

function_lane > "$LOG_DIR/function_lane.out" 2>&1 &
function_pid=$!

# ------------------------------------------------------------------------------
# Layout lane: models and own checks, synthesis, layout, final netlist
# ------------------------------------------------------------------------------

RESULTS="$LOG_DIR/results_3_layout.txt"
export SIGNOFF_CORES=$LAYOUT_CORES

run_step model make model-test
run_step xprop_rtl make xprop-rtl
run_step reset_skew make reset-skew
run_step planted_reset_skew make reset-skew-planted
run_step planted_reset_skew_release21 make reset-skew-planted-release21
run_step planted_reset_skew_release22 make reset-skew-planted-release22
run_step planted_reset_skew_bypass make reset-skew-planted-bypass

# Own checks on planted faults
run_step planted_checks make check-planted
run_step planted_xprop make xprop-planted
run_step planted_floorplan make check-floorplan-planted

# Synthesis
if run_step synth make synth; then
  run_step equivalence_synth make equivalence
  run_step early_synth --report $SIGNOFF_DIR/early_synth make signoff-early-synth
  run_step xprop_netlist make xprop-netlist
else
  skip_steps "synthesis failed" equivalence_synth early_synth xprop_netlist
fi

# Layout at full size, as far as it goes
run_step layout make layout-ci
run_step flow_check make flow-check
run_step early_place --report $SIGNOFF_DIR/early_place make signoff-early-place
run_step floorplan_check make check-floorplan
run_step planted_flow make flow-check-planted

# Final netlist
run_step removed_cells make check-removed-cells
run_step triplication make check-tmr
run_step scan_shift make scan-shift-final
run_step scan_enable make scan-enable-final
run_step equivalence_final make equivalence-final
run_step planted_scan make scan-planted
run_step planted_equivalence make equivalence-planted

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

wait "$function_pid"
echo
echo "== function lane"
cat "$LOG_DIR/function_lane.out"

echo
cat "$LOG_DIR"/results_*.txt | tee "$LOG_DIR/results.txt"
passed=$(grep -c '^PASS' "$LOG_DIR/results.txt")
failed=$(grep -c '^FAIL' "$LOG_DIR/results.txt")
listed=$(grep -c '^MISS' "$LOG_DIR/results.txt")
# One step before the lanes, five in the function lane and twenty-six in
# the layout lane: a lane that ended early leaves the count short
expected=32
total=$((passed + failed + listed))
echo "$passed passed, $failed failed, $((SECONDS - ci_start)) s"
if [ "$listed" -gt 0 ]; then
  echo "$listed listed misses ($PENDING)"
fi
if [ "$total" -ne "$expected" ]; then
  echo "FAIL ci: $total of $expected steps reported"
  exit 1
fi

if [ "$failed" -gt 0 ]; then
  exit 1
fi
exit 0
