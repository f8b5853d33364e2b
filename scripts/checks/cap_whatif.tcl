# ----------------------------------------------------------------------
# cap_whatif.tcl
# One level's worst slack with the kit update's changes
# ----------------------------------------------------------------------

source scripts/checks/flat_session.tcl

set corner  [setting CHECK_CORNER]
set variant [setting CHECK_VARIANT]
set out     [setting CHECK_OUT]
set tags    {slow SS fast FF}
if {$variant ni {base raised kit repaired}} {
  error "CHECK_VARIANT must be base, raised, kit or repaired, not '$variant'"
}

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
# Banned cells
# ----------------------------------------------------------------------

# The list holds each banned cell and its LVT twin, as the kit update's
# rule gives them.
set twins [dict create]
set stream [open [input_file CHECK_BANNED_LIST]]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\S+)\s+(\S+)$} $line -> name replacement]} {
    dict set twins $name $replacement
  }
}
close $stream
if {[dict size $twins] == 0} {
  error "no banned cell in [setting CHECK_BANNED_LIST]"
}

proc banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::twins [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The kit variant swaps every banned instance to its twin before the
# parasitics are extracted or estimated, because replace_cell drops the
# parasitics of the nets on a swapped cell.
set banned [banned_instances]
set swapped 0
if {$variant in {kit repaired}} {
  foreach inst $banned {
    set master [$inst getMaster]
    set twin_name [dict get $twins [$master getName]]
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [llength [get_lib_cells -quiet */$twin_name]] == 0} {
      error "[$master getName] has no twin $twin_name in the kit"
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      error "$twin_name differs in footprint from [$master getName]"
    }
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      error "no timing instance for [$inst getName]"
    }
    replace_cell $cell $twin_name
    incr swapped
  }
  set left [llength [banned_instances]]
  foreach name [dict keys $twins] {
    incr left [llength [get_cells -quiet -filter "ref_name == $name" *]]
  }
  if {$left > 0} {
    error "$left banned instances left after the swaps"
  }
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

proc set_raised_wire_rc {raise} {
  source $::platform_dir/setRC.tcl
  set stream [open $::platform_dir/setRC.tcl]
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
}

# A routed database is extracted with the platform's rules or with their
# raised copy. A placed one has no wires to extract, so its placement
# estimate gets the wire capacitance raised on every layer, which
# overstates the change where M1, M6 and M7 carry wire.
set raised [expr {$variant in {raised kit repaired}}]
set raise [expr {$raised ? [setting CHECK_CAP_SCALE] : 1.0}]
set routed [is_routed]
if {$routed} {
  set rules [expr {$raised ? [input_file CHECK_RAISED_RULES] : "$platform_dir/rcx_patterns.rules"}]
  extract_parasitics -ext_model_file $rules
  write_spef $out/$level.spef
  read_spef $out/$level.spef
} else {
  set_raised_wire_rc $raise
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

# Every loaded driver of an extracted level must carry parasitics, the
# swapped cells' nets included.
set partial_drivers [expr {$routed ? [require_annotation] : 0}]

# ----------------------------------------------------------------------
# Swap-and-size repair
# ----------------------------------------------------------------------

# The repaired variant runs the kit ECO stage's repair steps on the
# swapped level, with its margins and dont-use list, before any
# legalization or routing: sizing alone, then sizing with buffers.
set resized 0
set buffers 0
if {$variant eq "repaired"} {
  set masters_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  # The resizer limits a buffered wire's length by the wire RC, which the
  # extracted level does not set. New nets are timed without wires.
  set_raised_wire_rc $raise
  set_dont_use [concat $dont_use_layout [dict keys $twins]]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes 4 \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes 4 \
    -skip_pin_swap -skip_buffer_removal

  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      incr buffers
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  if {[llength [banned_instances]] > 0} {
    error "the repair used a banned cell"
  }
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.txt

set results [open $out/result.tsv w]
foreach {kind side} {setup max hold min} {
  result_line $results ${kind}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  result_line $results ${kind}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  result_line $results ${kind}_violators [sta::endpoint_violation_count $side]
}
result_line $results method_extracted $routed
result_line $results capacitance_scale $raise
result_line $results banned_present [llength $banned]
result_line $results banned_swapped $swapped
result_line $results repair_resized $resized
result_line $results repair_buffers $buffers
result_line $results partial_drivers $partial_drivers
result_line $results complete 1
close $results
