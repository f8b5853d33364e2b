# ----------------------------------------------------------------------
# fix.tcl
# Slew, setup and hold repair on the routed database, with new wires
# ----------------------------------------------------------------------

# Repairs that need new or moved cells: buffers on nets whose far loads
# miss the slew limit once the wires are extracted, and sizing or
# buffering on setup and hold misses. Only new and resized cells move,
# and only the nets on them lose their wires and are routed again. The
# threshold-voltage swaps of flow/eco.tcl follow on this stage's result.

source flow/common.tcl
source flow/clock.tcl
source flow/image.tcl

# Detailed routing takes the same fixed thread counts as the route stage
set_thread_count [expr {$level eq "dunker_acq" ? 11 : 7}]

load_checkpoint_corners 6_route
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_layout
set_routing_layers -signal $min_signal_layer-$top_layer -clock $min_signal_layer-$top_layer

# The routed stage's parasitics come from a session of their own
# (flow/extract.tcl): extraction here would drop the router's patches.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route.spef
}

proc slack_line {label} {
  return [format "%-8s setup %7.1f ps  hold %7.1f ps  slew misses %d  capacitance misses %d" \
            $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
            [sta::time_sta_ui [sta::worst_slack_cmd min]] \
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set text "Repair with new wires on 6_route, parasitics from 6_route.spef\n\n"
append text "[slack_line Before]\n"
puts $text

proc cell_states {} {
  set states [dict create]
  foreach inst [[block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Nothing to do: the database goes on unchanged.
if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 &&
    [sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0 &&
    [sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0} {
  append text "No miss: no repair\n"
  stage_report 6_fix_summary.txt $text
  write_checkpoint 6_fix
  exit
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Fill comes out so that new and resized cells find sites
remove_fillers
set before [cell_states]

global_route -start_incremental
# Slew and capacitance are repaired 10% inside their limits, so that the
# reroute of the touched nets keeps them inside.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -max_passes 4 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
append text "[slack_line Repaired]   (unrouted estimates on the changed nets)\n"

# Only new and resized cells move: every cell that kept its master and
# place is locked while the placer legalizes.
set locked {}
dict for {name state} [cell_states] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    set inst [block_inst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement -max_displacement $place_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell loses its wires and is routed
# again.
set touched [dict create]
set changed 0
dict for {name state} [cell_states] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed
  foreach iterm [[block_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name state} $before {
  if {[[block] findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
append text "Cells new, resized or moved: $changed, removed: $removed, nets routed again: [dict size $touched]\n"
puts $text

global_route -end_incremental

# The router can stop on a pin of an untouched net that has lost its
# access point beside a new cell (DRT-1231). That net loses its wires
# too and the router runs again, up to five times.
proc pin_net {pin_name} {
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
    return "NULL"
  }
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {\\[ [ \\] ]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return "NULL"
  }
  set iterm [$inst findITerm $term_name]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set attempts 0
while {[dict size $touched] > 0} {
  incr attempts
  if {![catch {detailed_route -output_drc $report_dir/6_fix_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  if {$attempts >= 5 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error $message
  }
  set net [pin_net $pin_name]
  if {$net eq "NULL"} {
    error "DRT-1231 on $pin_name, whose net is not found: $message"
  }
  append text "Router stopped on $pin_name (DRT-1231): net [$net getName] routed again too\n"
  puts "Router stopped on $pin_name (DRT-1231): net [$net getName] routed again too"
  dict set touched [$net getName] $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

filler_placement [concat $fill_masters [string map {_L _SL} $fill_masters]]
global_connect
check_placement -verbose

stage_report 6_fix_summary.txt $text
write_checkpoint 6_fix
save_layout_image 6_fix
