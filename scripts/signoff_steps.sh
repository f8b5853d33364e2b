#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_steps.sh
# Both levels to GDS, the kit-update ECO of both, sign-off at the four
# configurations, the project's checks and the hand-off views
# ----------------------------------------------------------------------
#
# Three chains run side by side, each step of a chain after the last:
#
#   main:  lane to GDS, lane views, top to GDS, the top's feed points,
#          the top's sign-off and the checks of the frozen databases
#   lane:  after the lane's views: kit update, the lane's ECO and the ECO
#          lane's views, beside the lane's sign-off; then the ECO lane's
#          sign-off
#   eco:   after the top's GDS and the ECO lane's views: the top's ECO;
#          after the ECO lane's sign-off, the ECO top's sign-off, the
#          checks of the ECO databases and the hand-off views
#
# Each top's sign-off starts after its lane's, since the top's check
# 'levels' reads the lane's report. At most two routers run at once (the
# top's and the lane's ECO, or the top's ECO beside none), which keeps the
# run inside 47 GB. The two lane sign-offs run one after the other, so that
# no two recording runs write runs/signoff.csv together; the top's two
# start about an hour apart.

set -u
cd "$(dirname "$0")/.."

# The outer make exports the checks' input paths at their default (the
# placement set); the steps name their own set, so the inherited paths
# are cleared.
for name in $(compgen -e | grep -E '^(CHECKS?|SCAN|ECO)_'); do
  unset "$name"
done

log_dir=build/signoff_steps
rm -rf "$log_dir"
mkdir -p "$log_dir"
jobs=${SIGNOFF_JOBS:-8}
# Two sign-off runs side by side take half the threads each.
half_jobs=$(( jobs > 1 ? jobs / 2 : 1 ))
# SIGNOFF_RECORD lists the configurations whose run renews
# runs/signoff.csv (signoff's --record), for a run expected to be clean.
record=" ${SIGNOFF_RECORD:-} "
record_flag() {
  case "$record" in
    *" $1 "*) echo "--record" ;;
  esac
}

# Every step runs even if an earlier one failed, so that one run lists
# every miss. A step whose input is missing fails like any other. Each
# step leaves pass or FAIL in its status file, which the summary reads.
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $(date +%H:%M:%S) $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "pass $((SECONDS - started))" > "$log_dir/$name.status"
    echo "=== $(date +%H:%M:%S) $name: pass ($((SECONDS - started)) s)"
  else
    echo "FAIL $((SECONDS - started))" > "$log_dir/$name.status"
    echo "=== $(date +%H:%M:%S) $name: FAIL ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log"
  fi
}

# Waits for a background chain; a chain's own steps carry its result.
join() {
  wait "$1" || true
}

# Waits inside one chain for a step of another (a sibling, which 'wait'
# cannot name): until the step's status file exists or its chain ended.
wait_step() {
  local name=$1 pid=$2
  while [ ! -e "$log_dir/$name.status" ] && kill -0 "$pid" 2>/dev/null; do
    sleep 30
  done
}

# Inputs of the project's checks on the ECO databases
ECO_CHECKS="CHECKS_INPUTS=signoff CHECKS_DIR=build/checks_eco
  CHECK_LANE_ODB=build/acq_lane_eco/final.odb CHECK_TOP_ODB=build/dunker_acq_eco/final.odb
  CHECK_LANE_NETLIST=build/signoff/acq_lane_eco/layout/final.v
  CHECK_TOP_NETLIST=build/signoff/dunker_acq_eco/layout/final.v
  CHECK_LANE_SPEF_slow=build/signoff/acq_lane_eco/parasitics/SS.spef
  CHECK_TOP_SPEF_slow=build/signoff/dunker_acq_eco/parasitics/SS.spef
  CHECK_LANE_SPEF_fast=build/signoff/acq_lane_eco/parasitics/FF.spef
  CHECK_TOP_SPEF_fast=build/signoff/dunker_acq_eco/parasitics/FF.spef
  CHECK_LANE_LIB_slow=build/acq_lane_eco/views/acq_lane_slow.lib
  CHECK_LANE_LIB_fast=build/acq_lane_eco/views/acq_lane_fast.lib
  CHECK_LANE_REPORT=build/signoff/acq_lane_eco/report.json
  CHECK_TOP_REPORT=build/signoff/dunker_acq_eco/report.json"
ECO_SCAN="SCAN_BUILD=build/scan_eco SCAN_LANE_NETLIST=build/acq_lane_eco/final.v
  SCAN_TOP_NETLIST=build/dunker_acq_eco/final.v"

# ----------------------------------------------------------------------
# Lane, frozen
# ----------------------------------------------------------------------

step lane_gds          make gds LEVEL=acq_lane
step lane_views        make views

# ----------------------------------------------------------------------
# ECO chain, first part: the lane
# ----------------------------------------------------------------------

# The lane's sign-off runs beside the kit update, the lane's ECO and the
# ECO lane's views, which read only the lane's database.
step_lane_signoff() {
  step lane_signoff      signoff run signoff/acq_lane.toml -j "$half_jobs" \
                           --out build/signoff/acq_lane $(record_flag acq_lane)
}
step_lane_signoff &
lane_signoff_pid=$!

eco_lane_chain() {
  step kit               make kit
  step eco_lane          make eco-kit LEVEL=acq_lane
  step eco_lane_views    make eco-views LEVEL=acq_lane
  wait_step lane_signoff $lane_signoff_pid
  step eco_lane_signoff  signoff run signoff/acq_lane_eco.toml -j "$half_jobs" \
                           --out build/signoff/acq_lane_eco $(record_flag acq_lane_eco)
}
eco_lane_chain &
eco_lane_pid=$!

# ----------------------------------------------------------------------
# Top, frozen
# ----------------------------------------------------------------------

step top_gds           make gds LEVEL=dunker_acq
step sources_check     make sources-check
step sources_fault     make sources-check-fault

# ----------------------------------------------------------------------
# ECO chain of the top, its checks and the hand-off
# ----------------------------------------------------------------------

# The top's ECO needs the ECO lane's views, which the lane chain writes
# before its last step.
eco_top_chain() {
  wait_step eco_lane_views $eco_lane_pid
  step eco_top           make eco-kit LEVEL=dunker_acq
  wait_step eco_lane_signoff $eco_lane_pid
  step eco_top_signoff   signoff run signoff/dunker_acq_eco.toml -j "$half_jobs" \
                           --out build/signoff/dunker_acq_eco $(record_flag dunker_acq_eco)
  step eco_banned        make check-banned $ECO_CHECKS
  step eco_macros_lane   make check-macros-unmoved LEVEL=acq_lane
  step eco_macros_top    make check-macros-unmoved LEVEL=dunker_acq
  step eco_macros_fault  make check-macros-unmoved-fault LEVEL=acq_lane
  step eco_scan_lane     make scan-shift LEVEL=acq_lane $ECO_SCAN
  step eco_scan_top      make scan-shift LEVEL=dunker_acq $ECO_SCAN
  step eco_flat_timing   make check-flat-timing $ECO_CHECKS
  step eco_clocks        make check-clocks $ECO_CHECKS
  step eco_shares        make check-shares $ECO_CHECKS
  step eco_ir            make check-ir $ECO_CHECKS
  step eco_ir_cells      make check-ir-cells $ECO_CHECKS
  step handoff           make handoff
}
eco_top_chain &
eco_top_pid=$!

# ----------------------------------------------------------------------
# Frozen top's sign-off and the checks of the frozen databases
# ----------------------------------------------------------------------

# The lane's sign-off ended before the top's starts (levels).
join $lane_signoff_pid
step top_signoff       signoff run signoff/dunker_acq.toml -j "$half_jobs" \
                         --out build/signoff/dunker_acq $(record_flag dunker_acq)
step scan_lane         make scan-shift LEVEL=acq_lane
step scan_top          make scan-shift LEVEL=dunker_acq
step scan_fault        make scan-shift-fault
step reset_check       make reset-check
step reset_fault       make reset-check-fault
step reset_pulse       make reset-pulse
step pulse_fault       make reset-pulse-fault
step flat_timing       make check-flat-timing CHECKS_INPUTS=signoff
step clocks            make check-clocks CHECKS_INPUTS=signoff
step shares            make check-shares CHECKS_INPUTS=final
step ir                make check-ir CHECKS_INPUTS=signoff
step ir_cells          make check-ir-cells CHECKS_INPUTS=signoff
step cap_whatif        make check-cap-whatif CHECKS_INPUTS=final
step checks_faults     make checks-faults

join $eco_lane_pid
join $eco_top_pid

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

# Every step named here must have left a status; one that did not (its
# chain stopped) fails.
steps="lane_gds lane_views kit eco_lane eco_lane_views lane_signoff eco_lane_signoff
  top_gds sources_check sources_fault eco_top eco_top_signoff eco_banned eco_macros_lane
  eco_macros_top eco_macros_fault eco_scan_lane eco_scan_top eco_flat_timing eco_clocks
  eco_shares eco_ir eco_ir_cells handoff top_signoff scan_lane scan_top scan_fault
  reset_check reset_fault reset_pulse pulse_fault flat_timing clocks shares ir ir_cells
  cap_whatif checks_faults"
passed=0
failed=0
failed_names=()
echo
for name in $steps; do
  status=$(cut -d' ' -f1 "$log_dir/$name.status" 2>/dev/null || echo "no-status")
  printf '%-20s %s\n' "$name" "$(cat "$log_dir/$name.status" 2>/dev/null || echo 'FAIL no status')"
  if [ "$status" = pass ]; then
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
