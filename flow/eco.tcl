# ----------------------------------------------------------------------
# eco.tcl
# Threshold-voltage swaps on the routed database
# ----------------------------------------------------------------------

# The last setup, hold and slew misses of a routed level are mended by
# swapping cells between the LVT and SLVT flavours of the same cell. The
# two flavours have the same outline and pins and differ only in their
# implant layers, so no wire changes and the routed database's
# extraction stays valid. What a swap cannot mend is listed in the
# stage's report and stays a miss.

source flow/common.tcl
source flow/clock.tcl

# The stage reads the repaired database of flow/fix.tcl where make gives
# it, else the routed one, with that stage's extraction.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "6_route"}]
load_checkpoint_corners $eco_source
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_layout

# The routed stage's parasitics come from a session of their own
# (flow/extract.tcl): extraction drops the router's patches. ECO_SPEF =
# estimate gives placement estimates, for trial runs on earlier stages.
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build_dir/$eco_source.spef"}]

# replace_cell drops the parasitics of the nets on a swapped cell, which
# then read as bare pin loads until annotated again (seen on a trial: one
# swap cost 5 ps of hold elsewhere, which a new estimate gave back). The
# swaps therefore go in batches, each followed by a fresh annotation.
proc refresh_parasitics {} {
  global spef
  if {$spef eq "estimate"} {
    estimate_parasitics -placement
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
}
refresh_parasitics

# Targets in ps. Setup is mended to a small margin and hold to a small
# margin; a batch that takes the other check under its target, or under
# its value before the batch where that is already lower, is undone in
# part (the swapped cells on the paths that it broke).
set eco_setup_target 2.0
set eco_hold_target  [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 2.0}]
set eco_rounds       6
set eco_paths        500

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
proc slack_line {label} {
  return [format "%-8s setup %7.1f ps  hold %7.1f ps  slew misses %d  capacitance misses %d" \
            $label [worst_setup] [worst_hold] [sta::max_slew_violation_count] \
            [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------

# A cell name ends in _ASAP7_75t_L (LVT) or _ASAP7_75t_SL (SLVT).
proc other_flavour {master_name want} {
  if {![regexp {_ASAP7_75t_(L|SL)$} $master_name -> flavour] || $flavour eq $want} {
    return ""
  }
  regsub {_ASAP7_75t_(L|SL)$} $master_name "_ASAP7_75t_$want" name
  if {[[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

# The database instance of a name as the timer prints it; flattened
# register names keep their brackets escaped in the database.
proc db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# A cell on a clock net stays as the tree builder left it.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cell names on the paths of the failing endpoints, read out at once,
# since path objects go stale after a swap. Each entry is {endpoint slack
# cells setup}, where setup holds each cell's worst setup slack over its
# pins on the path (at its output pin, the worst of any path through it).
proc failing_paths {kind target count} {
  set ends [find_timing_paths -path_delay $kind -group_path_count $count \
              -endpoint_path_count 1 -slack_max $target -sort_by_slack]
  # Slack queries on pins rerun the search, which frees the path objects:
  # pins, which stay valid, are read out of every path first.
  set raw {}
  foreach end $ends {
    set pins {}
    foreach point [get_property $end points] {
      lappend pins [get_property $point pin]
    }
    lappend raw [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $pins]
  }
  set result {}
  foreach entry $raw {
    lassign $entry endpoint slack pins
    set setup [dict create]
    foreach pin $pins {
      set name [get_full_name [get_cells -of_objects $pin]]
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack eq "" || $pin_slack eq "INF"} {
        set pin_slack 1e9
      }
      if {![dict exists $setup $name] || $pin_slack < [dict get $setup $name]} {
        dict set setup $name $pin_slack
      }
    }
    lappend result [list $endpoint $slack [lsort -unique [dict keys $setup]] $setup]
  }
  return $result
}

# Pins that miss their slew limit, from the checker's report: the first
# column of each violated line is the pin. A line that names VIOLATED
# and cannot be read stops the stage.
proc slew_violator_pins {} {
  set path [file join $::report_dir 6_eco_slew_scan.txt]
  report_check_types -max_slew -violators > $path
  set pins {}
  set fh [open $path]
  while {[gets $fh line] >= 0} {
    if {[string first VIOLATED $line] < 0} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      close $fh
      error "unread line in the slew report: $line"
    }
    lappend pins $pin
  }
  close $fh
  return [lsort -unique $pins]
}

# Swaps a batch {name master ...} and returns the undo list
proc swap_batch {batch} {
  set undo {}
  foreach {name master} $batch {
    set inst [db_inst $name]
    lappend undo $name [[$inst getMaster] getName]
    replace_cell $name $master
  }
  refresh_parasitics
  return $undo
}

# Undoes the swaps of a batch whose cells lie on the given paths
proc undo_on_paths {undo paths} {
  set on {}
  foreach path $paths {
    foreach name [lindex $path 2] {
      dict set on $name 1
    }
  }
  set back {}
  foreach {name master} $undo {
    if {[dict exists $on $name]} {
      lappend back $name $master
    }
  }
  if {[llength $back]} {
    swap_batch $back
  }
  return [expr {[llength $back] / 2}]
}

set text "Threshold-voltage swap ECO on $eco_source, parasitics from $spef\n\n"
append text "[slack_line Before]\n"
report_check_types -max_slew -max_capacitance -violators > $report_dir/6_eco_electrical_before.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/6_eco_setup_before.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/6_eco_hold_before.txt

set swaps {}
set frozen [dict create]

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set changed 0

  # Setup: every LVT cell on a failing path goes to SLVT
  set paths [failing_paths max $eco_setup_target $eco_paths]
  set batch {}
  set seen [dict create]
  foreach path $paths {
    foreach name [lindex $path 2] {
      set inst [db_inst $name]
      if {$inst eq "NULL" || [dict exists $seen $name] || [dict exists $frozen $name] || [on_clock_net $inst]} {
        continue
      }
      set faster [other_flavour [[$inst getMaster] getName] SL]
      if {$faster ne ""} {
        dict set seen $name 1
        lappend batch $name $faster
      }
    }
  }
  if {[llength $batch]} {
    set hold_before [worst_hold]
    set undo [swap_batch $batch]
    set broken [failing_paths min [expr {min($eco_hold_target, $hold_before)}] $eco_paths]
    set undone [undo_on_paths $undo $broken]
    foreach {name master} $undo {
      dict set frozen $name 1
    }
    set kept [expr {[llength $batch] / 2 - $undone}]
    append text [format "Round %d: %d cells to SLVT for setup, %d undone for hold\n" \
                   $round [expr {[llength $batch] / 2}] $undone]
    foreach {name master} $batch {
      lappend swaps "$name -> $master"
    }
    incr changed $kept
  }

  # Hold: on each failing path, the SLVT cell with the most setup slack
  # goes to LVT
  set paths [failing_paths min $eco_hold_target $eco_paths]
  set batch {}
  set seen [dict create]
  foreach path $paths {
    set best ""
    set best_slack -1e9
    foreach name [lindex $path 2] {
      set inst [db_inst $name]
      if {$inst eq "NULL" || [dict exists $seen $name] || [dict exists $frozen $name] || [on_clock_net $inst]} {
        continue
      }
      if {[other_flavour [[$inst getMaster] getName] L] eq ""} {
        continue
      }
      set slack [dict get [lindex $path 3] $name]
      if {$slack > $best_slack} {
        set best $name
        set best_slack $slack
      }
    }
    if {$best ne "" && $best_slack > $eco_setup_target + 10.0} {
      dict set seen $best 1
      set inst [db_inst $best]
      lappend batch $best [other_flavour [[$inst getMaster] getName] L]
    }
  }
  if {[llength $batch]} {
    set setup_before [worst_setup]
    set undo [swap_batch $batch]
    set broken [failing_paths max [expr {min($eco_setup_target, $setup_before)}] $eco_paths]
    set undone [undo_on_paths $undo $broken]
    foreach {name master} $undo {
      dict set frozen $name 1
    }
    set kept [expr {[llength $batch] / 2 - $undone}]
    append text [format "Round %d: %d cells to LVT for hold, %d undone for setup\n" \
                   $round [expr {[llength $batch] / 2}] $undone]
    foreach {name master} $batch {
      lappend swaps "$name -> $master"
    }
    incr changed $kept
  }

  # Slew: the drivers of failing nets go to SLVT
  set batch {}
  set seen [dict create]
  foreach pin_name [slew_violator_pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] == 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      set inst [db_inst $name]
      if {$inst eq "NULL" || [dict exists $seen $name] || [on_clock_net $inst]} {
        continue
      }
      set faster [other_flavour [[$inst getMaster] getName] SL]
      if {$faster ne ""} {
        dict set seen $name 1
        lappend batch $name $faster
      }
    }
  }
  if {[llength $batch]} {
    set hold_before [worst_hold]
    set undo [swap_batch $batch]
    set broken [failing_paths min [expr {min($eco_hold_target, $hold_before)}] $eco_paths]
    set undone [undo_on_paths $undo $broken]
    append text [format "Round %d: %d slew drivers to SLVT, %d undone for hold\n" \
                   $round [expr {[llength $batch] / 2}] $undone]
    foreach {name master} $batch {
      lappend swaps "$name -> $master"
    }
    incr changed [expr {[llength $batch] / 2 - $undone}]
  }

  set line [slack_line "Round $round"]
  append text "$line\n"
  puts $line
  if {$changed == 0} {
    break
  }
}

append text "[slack_line After]\n\n"
append text "Swaps tried (undone ones included): [llength $swaps]\n"
foreach line $swaps {
  append text "  $line\n"
}

report_check_types -max_slew -max_capacitance -violators > $report_dir/6_eco_electrical_after.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/6_eco_setup_after.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/6_eco_hold_after.txt
stage_report 6_eco_summary.txt $text
puts $text

write_checkpoint 6_eco
