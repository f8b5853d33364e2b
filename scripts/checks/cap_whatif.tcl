# ----------------------------------------------------------------------
# cap_whatif.tcl
# One level's worst slack with base or raised wire capacitance
# ----------------------------------------------------------------------

source scripts/checks/flat_session.tcl

set corner  [setting CHECK_CORNER]
set variant [setting CHECK_VARIANT]
set out     [setting CHECK_OUT]
set tags    {slow SS fast FF}

# ----------------------------------------------------------------------
# Kit and database
# ----------------------------------------------------------------------

read_kit [dict get $tags $corner]
if {$level eq "dunker_acq"} {
  read_liberty [input_file CHECK_LANE_LIB_$corner]
}
read_db [input_file CHECK_ODB]
if {[[ord::get_db_block] getName] ne $level} {
  error "[setting CHECK_ODB] does not hold $level"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# A routed database is extracted with the platform's rules or with their
# raised copy. A placed one has no wires to extract, so its placement
# estimate gets the wire capacitance raised on every layer, which
# overstates the change where M1, M6 and M7 carry wire.
set raise [expr {$variant eq "raised" ? [setting CHECK_CAP_SCALE] : 1.0}]
set routed [is_routed]
if {$routed} {
  set rules [expr {$variant eq "raised" ? [input_file CHECK_RAISED_RULES] : "$platform_dir/rcx_patterns.rules"}]
  extract_parasitics -ext_model_file $rules
  write_spef $out/$level.spef
  read_spef $out/$level.spef
} else {
  source $platform_dir/setRC.tcl
  set stream [open $platform_dir/setRC.tcl]
  set found 0
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
      set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $raise}]
      incr found
    }
  }
  close $stream
  if {$found != 2} {
    error "setRC.tcl: expected a signal and a clock set_wire_rc, found $found"
  }
  estimate_parasitics -placement
}

set ::clock_tree_built [setting CHECK_CLOCK_TREE_BUILT]
read_sdc [input_file CHECK_SDC_$level]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.txt

set results [open $out/result.tsv w]
result_line $results setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
result_line $results hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
result_line $results method_extracted $routed
result_line $results capacitance_scale $raise
result_line $results complete 1
close $results
