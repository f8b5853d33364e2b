#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_steps.sh
# Continuous-integration steps with a pass and fail count
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

# Each step runs to the end even if an earlier one failed, so that one
# landing reports every broken step at once.
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "=== $name: FAIL ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -n 40 "$log_dir/$name.log"
  fi
}

# Model and unit tests
step model_check     make model-check
step unit_fft        make unit-fft
step unit_lane       make unit-lane
step unit_shell      make unit-shell
step unit_search     make unit-search

# Sign-off groups that need only the sources
step signoff_bench   signoff run signoff/dunker_acq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

# Lane flow through global placement, with the early sign-off and the floorplan check
step lane_place      make place LEVEL=acq_lane
step lane_early      signoff run signoff/acq_lane.toml --early build/acq_lane/4_place.odb
step lane_floorplan  make check-floorplan LEVEL=acq_lane

# Top level from its synthesized netlist
step top_synth       make synth LEVEL=dunker_acq
step top_early       signoff run signoff/dunker_acq.toml --early build/dunker_acq/synth.v

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
