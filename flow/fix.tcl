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
set_routing_layers -signal $min_signal_layer-$top_layer -clock $clock_layers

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

# ----------------------------------------------------------------------
# Clock sinks over the slew target
# ----------------------------------------------------------------------

# The tree builder can leave a branch buffer far from its loads where a
# macro lies between them: at the top, three reference broadcast nets
# reach registers 60 um away across a surface SRAM, at up to 138 ps
# against sign-off's 60 ps. On such a net, each group of loads far from
# the driver gets a buffer of its own at the group's centre.
set clock_sink_slew_target 55.0
set clock_far_load         30.0
set clock_group_gap        25.0
set clock_repair_buffer    BUFx12f_ASAP7_75t_SL

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_nets_over_target {} {
  global clock_sink_slew_target
  set nets [dict create]
  foreach inst [[block] getInsts] {
    if {[is_clock_buffer $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slew [get_property [get_pins [iterm_pin_name $iterm]] slew_max]
      if {$slew > $clock_sink_slew_target} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  return [dict values $nets]
}

# Far loads joined into groups by single linkage
proc far_load_groups {net} {
  global clock_far_load clock_group_gap
  lassign [iterm_centre [net_driver $net]] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [iterm_centre $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_far_load} {
      lappend far [list $iterm $x $y]
    }
  }
  return [near_groups $far $clock_group_gap]
}

# Loads {iterm x y} joined into groups by single linkage at gap um
proc near_groups {loads gap} {
  set groups {}
  while {[llength $loads] > 0} {
    set group [list [lindex $loads 0]]
    set loads [lrange $loads 1 end]
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach load $loads {
        set near 0
        foreach member $group {
          if {abs([lindex $load 1] - [lindex $member 1]) + abs([lindex $load 2] - [lindex $member 2]) <= $gap} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend group $load
          set grown 1
        } else {
          lappend rest $load
        }
      }
      set loads $rest
    }
    lappend groups $group
  }
  return $groups
}

proc repair_clock_slew {} {
  global clock_repair_buffer
  set added {}
  foreach net [clock_nets_over_target] {
    foreach group [far_load_groups $net] {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach load $group {
        lassign $load iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins [iterm_pin_name $iterm]]
      }
      set count [llength $group]
      insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $clock_repair_buffer \
        -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name clkfix -net_name clknet_fix
      lappend added [format "on %s: %d loads, at (%.1f, %.1f)" [$net getName] $count \
                       [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  return $added
}

# ----------------------------------------------------------------------
# Flat clock skew at the top
# ----------------------------------------------------------------------

# The specification holds core_clk skew to 100 ps over every core
# register of the block, the lanes' included; the project's clocks check
# measures it on the flat netlists. Here the top sees a lane's registers
# as its clock pin's arrival plus the lane's earliest and latest latency
# from the lane's view. A late sink cannot be made earlier on the routed
# database, so the early ones are delayed: a top register whose clock
# arrives more than the window before the latest sink gets a buffer
# beside its clock pin (one for each group of such registers on a net),
# and a lane whose earliest register is that early gets one in front of
# its clock pin, a round at a time. The window keeps 15 ps of the limit
# for the difference between the lane's view and the flat netlist.
set clock_skew_window     85.0
set clock_skew_rounds     6
set clock_skew_gap        10.0
set clock_register_delay  BUFx2_ASAP7_75t_SL
set clock_lane_delay      BUFx12f_ASAP7_75t_SL
set clock_skew_corner     slow

proc lane_latency_range {} {
  global lane_view_dir
  set file [open $lane_view_dir/acq_lane_slow.latency_range]
  set range [string trim [read $file]]
  close $file
  if {[llength $range] != 2 || ![string is double [lindex $range 0]] || ![string is double [lindex $range 1]]} {
    error "lane latency range not read from $lane_view_dir/acq_lane_slow.latency_range: '$range'"
  }
  return $range
}

proc pin_clock_arrival {pin} {
  global clock_skew_corner
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals core_clk $clock_skew_corner]} {
    error "core_clk has no $clock_skew_corner arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $arrivals core_clk $clock_skew_corner]]
}

# {early top register pins} {early lane instances} and a summary line
proc early_clock_sinks {} {
  global clock_skew_window clock_skew_corner
  lassign [lane_latency_range] lane_min lane_max
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies core_clk]} {
    error "core_clk reaches no register of the top"
  }
  set registers [dict create]
  dict for {pin corners} [dict get $latencies core_clk] {
    dict set registers $pin [sta::time_sta_ui [dict get $corners $clock_skew_corner]]
  }
  set lanes [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "acq_lane"} {
      dict set lanes [$inst getName] [pin_clock_arrival [get_pins [$inst getName]/core_clk]]
    }
  }
  set times [dict values $registers]
  foreach port [dict values $lanes] {
    lappend times [expr {$port + $lane_min}] [expr {$port + $lane_max}]
  }
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set low [expr {$latest - $clock_skew_window}]
  set early_pins {}
  dict for {pin time} $registers {
    if {$time < $low} {
      lappend early_pins $pin
    }
  }
  set early_lanes {}
  dict for {name port} $lanes {
    if {$port + $lane_min < $low} {
      lappend early_lanes $name
    }
  }
  set line [format "sinks %.1f to %.1f ps (%.1f ps), %d top registers and %d lanes before %.1f ps"               $earliest $latest [expr {$latest - $earliest}] [llength $early_pins] [llength $early_lanes] $low]
  return [list $early_pins $early_lanes $line]
}

proc repair_clock_skew {} {
  global clock_skew_rounds clock_skew_gap clock_register_delay clock_lane_delay clock_far_load clock_group_gap
  set text ""
  for {set round 0} {$round < $clock_skew_rounds} {incr round} {
    lassign [early_clock_sinks] early_pins early_lanes line
    append text "Clock skew round $round: $line\n"
    if {[llength $early_pins] + [llength $early_lanes] == 0} {
      return $text
    }
    # Early registers by clock net, in groups of near pins
    set by_net [dict create]
    foreach pin $early_pins {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    dict for {net_name iterms} $by_net {
      set loads [lmap iterm $iterms {list $iterm {*}[iterm_centre $iterm]}]
      foreach group [near_groups $loads $clock_skew_gap] {
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach load $group {
          lassign $load iterm x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          lappend pins [get_pins [iterm_pin_name $iterm]]
        }
        set count [llength $group]
        insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $clock_register_delay \
          -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
          -buffer_name clkskew -net_name clknet_skew
        append text [format "  delay buffer on %s: %d registers at (%.1f, %.1f)\n" $net_name $count \
                       [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    foreach name $early_lanes {
      set iterm [[block_inst $name] findITerm core_clk]
      set net [$iterm getNet]
      lassign [iterm_centre [net_driver $net]] x y
      insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $name/core_clk] \
        -buffer_cell $clock_lane_delay -location [list $x $y] \
        -buffer_name clkskew -net_name clknet_skew
      append text [format "  delay buffer in front of %s/core_clk at (%.1f, %.1f)\n" $name $x $y]
    }
  }
  lassign [early_clock_sinks] early_pins early_lanes line
  append text "Clock skew after $clock_skew_rounds rounds: $line\n"
  return $text
}

set skew_repair [expr {$level eq "dunker_acq"}]
if {$skew_repair} {
  lassign [early_clock_sinks] early_pins early_lanes line
  set early_sinks [expr {[llength $early_pins] + [llength $early_lanes]}]
  append text "Clock skew before: $line\n"
} else {
  set early_sinks 0
}

# Nothing to do: the database goes on unchanged.
if {[llength [clock_nets_over_target]] == 0 && $early_sinks == 0 &&
    [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 &&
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
foreach line [repair_clock_slew] {
  append text "Clock buffer $line\n"
}
if {$skew_repair} {
  append text [repair_clock_skew]
}

# Slew and capacitance are repaired 10% inside their limits, so that the
# reroute of the touched nets keeps them inside. The hold buffers (HB*)
# are barred from this repair: it took HB1xp67 as the cheapest buffer for
# long nets, which then missed both limits once routed and extracted.
set_dont_use [get_lib_cells */HB*]
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells */HB*]
set_dont_use $dont_use_layout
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

if {[dict size $touched] > 0} {
  detailed_route -output_drc $report_dir/6_fix_drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement [concat $fill_masters [string map {_L _SL} $fill_masters]]
global_connect
check_placement -verbose

stage_report 6_fix_summary.txt $text
write_checkpoint 6_fix
save_layout_image 6_fix
