#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_steps.sh
# Continuous-integration steps with a pass and fail count
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Each step runs to the end even if an earlier one failed, so that one
# landing reports every broken step at once. A step's result goes to a
# file, because the groups below run in subshells.
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "pass" >"$log_dir/$name.result"
    echo "=== $name: pass ($((SECONDS - started)) s)"
  else
    echo "FAIL" >"$log_dir/$name.result"
    echo "=== $name: FAIL ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -n 40 "$log_dir/$name.log"
  fi
}

# Model, unit tests and the sign-off groups that need only the sources
sources_group() {
  step model_check     make model-check
  step unit_fft        make unit-fft
  step unit_lane       make unit-lane
  step unit_packer     make unit-packer
  step unit_phasor     make unit-phasor
  step unit_shell      make unit-shell
  step unit_search     make unit-search
  step survivors       make survivors
  step survivor_proofs make survivor-proofs survivor-proofs-faults
  step signoff_bench   signoff run signoff/dunker_acq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench
}

# Lane flow through global placement, with the early sign-off and the
# floorplan check
lane_group() {
  step lane_place      make place LEVEL=acq_lane
  step lane_early      signoff run signoff/acq_lane.toml --early build/acq_lane/4_place.odb --out build/signoff/ci_lane_early
  step lane_floorplan  make check-floorplan LEVEL=acq_lane
}

# Top level from its synthesized netlist
top_group() {
  step top_synth       make synth LEVEL=dunker_acq
  step top_early       signoff run signoff/dunker_acq.toml --early build/dunker_acq/synth.v --out build/signoff/ci_top_early
}

# The three groups share no files, so they run side by side.
sources_group >"$log_dir/sources.out" 2>&1 &
sources=$!
lane_group >"$log_dir/lane.out" 2>&1 &
lane=$!
top_group >"$log_dir/top.out" 2>&1 &
top=$!
wait $sources $lane $top
cat "$log_dir/sources.out" "$log_dir/lane.out" "$log_dir/top.out"

expected="model_check unit_fft unit_lane unit_packer unit_phasor unit_shell unit_search survivors survivor_proofs signoff_bench
          lane_place lane_early lane_floorplan top_synth top_early"
passed=0
failed=0
failed_names=()
for name in $expected; do
  result=$(cat "$log_dir/$name.result" 2>/dev/null || echo "missing")
  if [ "$result" = "pass" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names+=("$name")
  fi
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
