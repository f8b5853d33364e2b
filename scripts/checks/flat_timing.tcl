# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold of one mode at one corner
# ----------------------------------------------------------------------

source scripts/checks/flat_session.tcl

set corner [setting CHECK_CORNER]
set mode   [setting CHECK_MODE]
set out    [setting CHECK_OUT]
set tags   {slow SS fast FF}
file mkdir $out

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_kit [dict get $tags $corner]
read_flat_design
read_flat_constraints $corner [input_file CHECK_SDC_$mode]
set partial [require_annotation]

# Worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/hold_paths.txt
check_setup -verbose > $out/check_setup.txt

# Figures in ps
if {[sta::endpoint_count] == 0} {
  error "no timed endpoint"
}
set results [open $out/result.tsv w]
foreach {kind side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violators [sta::endpoint_violation_count $side]
  result_line $results ${kind}_wns_ps [format %.1f $wns]
  result_line $results ${kind}_tns_ps [format %.1f $tns]
  result_line $results ${kind}_violators $violators
  puts [format "%-6s %-5s %-5s wns %8.1f ps  tns %10.1f ps  %d endpoints failing" \
    $kind $mode $corner $wns $tns $violators]
}
result_line $results endpoints [sta::endpoint_count]
result_line $results partial_drivers $partial
result_line $results complete 1
close $results
