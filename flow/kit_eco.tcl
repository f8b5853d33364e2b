# ----------------------------------------------------------------------
# kit_eco.tcl
# Kit-update ECO on a level's frozen database
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/clock.tcl
source flow/image.tcl

# Fixed thread counts, so that a run repeats: four at the lane, whose ECO
# of sign-off run 9 this reproduces, and eight at the top, whose repair
# rounds route the whole top again (a round took over an hour at four).
set_thread_count [expr {$level eq "dunker_acq" ? 8 : 4}]

# ----------------------------------------------------------------------
# Inputs and the ECO level's folder
# ----------------------------------------------------------------------

set eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build_dir/final.odb"}]
set kit_dir   [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$::env(BUILD_DIR)/kit"}]

set build_dir     $::env(BUILD_DIR)/${level}_eco
set report_dir    $build_dir/reports
set log_dir       $build_dir/logs
set lane_view_dir $::env(BUILD_DIR)/acq_lane_eco/views
file mkdir $report_dir $log_dir

# The update keeps the platform's folder layout, so each updated view lies
# at the platform file's own path under the kit folder.
proc kit_file {path} {
  global platform_dir kit_dir
  set updated [string map [list $platform_dir $kit_dir] $path]
  if {![file isfile $updated]} {
    error "the kit update in $kit_dir has no [file tail $path]"
  }
  return $updated
}
set kit_rules [kit_file $platform_dir/rcx_patterns.rules]

# The SRAM views are not part of the update.
proc read_kit_libraries {} {
  global level lane_view_dir platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach lib [liberty_files $tag] {
      read_liberty -corner $corner [kit_file $lib]
    }
    foreach lib [sram_libs] {
      read_liberty -corner $corner $lib
    }
    if {$level eq "dunker_acq"} {
      read_liberty -corner $corner $lane_view_dir/acq_lane_$corner.lib
    }
  }
}

# ----------------------------------------------------------------------
# Extraction session
# ----------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# each checkpoint of the stage is extracted by this script in a session
# of its own, started with KIT_ECO_EXTRACT naming the checkpoint.
if {[info exists ::env(KIT_ECO_EXTRACT)]} {
  set checkpoint $::env(KIT_ECO_EXTRACT)
  read_kit_libraries
  read_db $build_dir/$checkpoint.odb
  extract_parasitics -ext_model_file $kit_rules
  write_spef $build_dir/$checkpoint.spef
  exit
}

proc extract_checkpoint {name} {
  global build_dir log_dir
  write_db $build_dir/$name.odb
  if {[catch {exec env KIT_ECO_EXTRACT=$name openroad -no_init -exit flow/kit_eco.tcl >& $log_dir/${name}_extract.log}]} {
    error "extraction of $name failed, see $log_dir/${name}_extract.log"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# ----------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------

# The database is read ahead of the Liberty, since the timer cannot swap
# a cell that the updated Liberty no longer holds (the session crashes).
read_db $eco_start

# What the ECO may not change
proc frozen_state {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set pins {}
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set outline {}
  foreach box [list [[block] getDieArea] [[block] getCoreArea]] {
    lappend outline [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return [dict create macros [lsort $macros] pins [lsort $pins] outline $outline]
}
set frozen [frozen_state]

# ----------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------

# Each line of the list holds the cell's Liberty group, its name and its
# LVT twin.
set twins [dict create]
set stream [open $kit_dir/banned_cells.txt]
foreach line [split [read $stream] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\S+\t(\S+)\t(\S+)$} $line -> name twin]} {
    error "unread line in $kit_dir/banned_cells.txt: $line"
  }
  dict set twins $name $twin
}
close $stream
if {[dict size $twins] == 0} {
  error "$kit_dir/banned_cells.txt lists no cell"
}

proc banned_instances {} {
  global twins
  set found {}
  foreach inst [[block] getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc master_pins {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# A twin must have the banned cell's outline and pins, so that the swap
# moves nothing and leaves every wire as it was.
proc twin_master {name} {
  global twins
  set master [[ord::get_db] findMaster $name]
  set twin_name [dict get $twins $name]
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "$name has no twin $twin_name in the database's cells"
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    error "$twin_name differs in outline from $name"
  }
  if {[master_pins $twin] ne [master_pins $master]} {
    error "$twin_name differs in pins from $name"
  }
  return $twin
}

# The swaps come before any parasitics are read, since a swapped cell's
# nets would lose theirs.
set swap_counts [dict create]
set twin_masters [dict create]
foreach inst [banned_instances] {
  set name [[$inst getMaster] getName]
  if {![dict exists $twin_masters $name]} {
    dict set twin_masters $name [twin_master $name]
  }
  if {![$inst swapMaster [dict get $twin_masters $name]]} {
    error "[$inst getName] cannot be swapped from $name to [dict get $twins $name]"
  }
  dict incr swap_counts $name
}
set swapped [tcl::mathop::+ 0 {*}[dict values $swap_counts]]
set left [llength [banned_instances]]
if {$left > 0} {
  error "$left banned instances left after the swaps"
}

set text "Banned instances swapped to their LVT twins: $swapped\n\n"
foreach name [lsort [dict keys $swap_counts]] {
  append text [format "%-30s -> %-30s %6d\n" $name [dict get $twins $name] [dict get $swap_counts $name]]
}
stage_report kit_eco_swaps.txt $text
puts "$swapped banned instances swapped"

# ----------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------

read_kit_libraries
set_routing_layers -signal $min_signal_layer-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_signal_layer-$top_layer $route_adjustment

# Every cell in use, the twins included, must be timed by the updated
# Liberty.
set unmodelled {}
foreach master [lsort -unique [lmap inst [[block] getInsts] {[$inst getMaster] getName}]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type ni {CORE_SPACER CORE_WELLTAP} && [llength [get_lib_cells -quiet */$master]] == 0} {
    lappend unmodelled $master
  }
}
if {[llength $unmodelled]} {
  error "cells without a Liberty model in the updated kit: $unmodelled"
}

set ::clock_tree_built 1
set ::flow_test_pins_free 1
read_sdc $sdc_func
source [kit_file $platform_dir/setRC.tcl]

# The banned cells are gone from the updated Liberty, so their names match
# no library cell and the warning for each is muted.
suppress_message STA 122
set_dont_use [concat $dont_use_layout [dict keys $twins]]
unsuppress_message STA 122

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# A clock-tree cell drives a clock net or a register's clock pin. The
# tree and its cells are held with the resizer's dont-touch, which is
# cleared again before the database is written.
proc clock_tree_cells {} {
  set cells [dict create]
  foreach net [[block] getNets] {
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    if {!$clock} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock 1
          break
        }
      }
    }
    if {!$clock} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set cells [$inst getName] [[$inst getMaster] getName]
      }
    }
  }
  return $cells
}

proc clock_tree_nets {} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

set clock_cells [clock_tree_cells]
set held {}
foreach name [dict keys $clock_cells] {
  set inst [block_inst $name]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [clock_tree_nets] {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

proc check_clock_tree {} {
  global clock_cells
  set now [clock_tree_cells]
  set changes {}
  dict for {name master} $now {
    if {![dict exists $clock_cells $name]} {
      lappend changes "$name added"
    } elseif {[dict get $clock_cells $name] ne $master} {
      lappend changes "$name resized to $master"
    }
  }
  foreach name [dict keys $clock_cells] {
    if {![dict exists $now $name]} {
      lappend changes "$name removed"
    }
  }
  if {[llength $changes]} {
    stop "the clock tree changed: [join $changes {, }]"
  }
}

# ----------------------------------------------------------------------
# Timing with the updated kit
# ----------------------------------------------------------------------

# The flow's SDC leaves scan_en and test_mode free, so the shift paths
# are timed alongside the functional ones at each corner.
proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]
  }
  return $slacks
}

proc slack_line {label} {
  return [format "%-22s %10.1f %10.1f %10.1f %10.1f %6d %6d" $label {*}[corner_slacks] \
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc miss_count {} {
  return [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min] +
                [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc write_misses {} {
  global report_dir
  set path $report_dir/kit_eco_misses.txt
  report_checks -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 \
    -format end > $path
  report_checks -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1 \
    -format end >> $path
  report_check_types -max_slew -max_capacitance -violators >> $path
}

# What the ECO may not do stops the stage, with the misses that it was
# mending and the summary so far.
proc stop {message} {
  global summary
  write_misses
  if {[info exists summary]} {
    stage_report kit_eco_summary.txt "$summary\nStopped: $message\n"
  }
  error $message
}

proc timing_reports {tag} {
  global report_dir
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end > $report_dir/kit_eco_setup_$tag.txt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format end > $report_dir/kit_eco_hold_$tag.txt
  report_check_types -max_slew -max_capacitance -violators > $report_dir/kit_eco_electrical_$tag.txt
}

extract_checkpoint kit_eco_0

set summary "Kit-update ECO of $level on $eco_start\n"
append summary "Updated kit $kit_dir, $swapped banned instances swapped\n\n"
append summary [format "%-22s %10s %10s %10s %10s %6s %6s\n" "" "slow setup" "slow hold" \
                  "fast setup" "fast hold" "slew" "cap"]
append summary "[slack_line {Swapped, extracted}]\n"
puts $summary
timing_reports before

# ----------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------

# The margins stand in flow/settings.tcl, since the kit what-if repairs
# with them too. KIT_ECO_ROUNDS caps the rounds below four, for trial runs.
set eco_rounds        [expr {[info exists ::env(KIT_ECO_ROUNDS)] ? min(4, $::env(KIT_ECO_ROUNDS)) : 4}]
set eco_hold_buffers  2

# Fill and taps are left out, so that the counts hold logic cells only.
proc cell_states {} {
  set states [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc drc_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set stream [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# The router can stop on a pin of an untouched net beside a changed cell
# that has no access point (DRT-1231). Routing again in the same session
# does not serve: in the lane's first ECO run the second router run had
# 16,463 violations after its first pass and kept 322 from the fifth on.
# The stage then stops with the pins, read from the router's own messages
# since the caught error holds only the message code.
proc route_touched_nets {round drc_report} {
  global log_dir
  set route_log $log_dir/kit_eco_route_$round.log
  set route [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
  if {[catch {tee -file $route_log $route} message]} {
    set stream [open $route_log]
    set pins [lsort -unique [regexp -all -inline -line {Pin \S+ does not have access point} [read $stream]]]
    close $stream
    stop "detailed routing stopped ($message) [join $pins {, }], see $route_log"
  }
}

# How far the worst slacks stand inside the repair's margins, summed over
# setup and hold at both corners (0 when every margin is kept).
proc margin_shortfall {} {
  global eco_setup_margin eco_hold_margin
  set short 0.0
  foreach corner {slow fast} {
    set short [expr {$short + max(0.0, $eco_setup_margin - [sta::worst_slack -scene $corner -max])
                            + max(0.0, $eco_hold_margin - [sta::worst_slack -scene $corner -min])}]
  }
  return $short
}

# A round runs while a miss is left, and also while a worst slack stands
# inside its margin. The repair times the nets that it changes on their
# old wires, so routing can take back part of what it gained: in the
# lane's ECO of kit ECO run 3 the worst endpoint stood at +5.2 ps in the
# repair's estimate and at +0.5 ps once routed and extracted. A further
# round repairs on the routed, extracted database. A round that lowers
# neither the misses nor the shortfall from the margins ends the loop.
set start_states [cell_states]
set rerouted [dict create]
set rounds ""
set misses [miss_count]
set short [margin_shortfall]
set round 0
while {($misses > 0 || $short > 0.0) && $round < $eco_rounds} {
  incr round
  if {$round == 1} {
    remove_fillers
  }
  set before [cell_states]

  # The nets that repair changes read without wires until the round's
  # extraction.
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes 4 \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes 4 \
    -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffers
  check_clock_tree

  # Unchanged cells locked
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

  # Nets on new, resized or moved cells
  set resized 0
  set added 0
  set touched [dict create]
  dict for {name state} [cell_states] {
    if {[dict exists $before $name]} {
      if {[dict get $before $name] eq $state} {
        continue
      }
      if {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        incr resized
      }
    } else {
      incr added
    }
    foreach iterm [[block_inst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
  global_route -end_incremental

  set changes [format "Round %d: %d resized, %d buffers, %d nets routed again" \
                 $round $resized $added [dict size $touched]]
  puts $changes

  set drc_report $report_dir/kit_eco_drc_$round.rpt
  file delete $drc_report
  if {[dict size $touched] > 0} {
    route_touched_nets $round $drc_report
  }

  extract_checkpoint kit_eco_$round
  set last $misses
  set last_short $short
  set misses [miss_count]
  set short [margin_shortfall]
  set line [slack_line "Round $round"]
  append summary "$line\n"
  append rounds [format "%s, %d route violations, %d misses left, %.1f ps inside the margins\n" \
                   $changes [drc_count $drc_report] $misses $short]
  puts $line
  if {$misses > $last || ($misses == $last && $short >= $last_short)} {
    break
  }
}

# ----------------------------------------------------------------------
# Fill, supplies and the frozen parts
# ----------------------------------------------------------------------

filler_placement [concat $fill_masters [string map {_L _SL} $fill_masters]]
global_connect
check_placement -verbose

check_clock_tree
set left [llength [banned_instances]]
if {$left > 0} {
  stop "$left banned instances in the ECO database"
}
set now [frozen_state]
foreach part {macros pins outline} {
  if {[dict get $now $part] ne [dict get $frozen $part]} {
    stop "the ECO changed the frozen $part"
  }
}

foreach object $held {
  $object setDoNotTouch 0
}

# ----------------------------------------------------------------------
# Final database, netlist, DEF and parasitics
# ----------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters {*}[string map {_L _SL} $fill_masters]] $build_dir/final.v

# The updated rules, like the platform's, hold one corner, so one SPEF
# serves the slow and the fast corner.
extract_parasitics -ext_model_file $kit_rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Misses that the rounds did not mend stay in the report.
set misses [miss_count]
file delete $report_dir/kit_eco_misses.txt
if {$misses > 0} {
  write_misses
}

set added 0
set resized 0
set moved 0
set removed 0
set end_states [cell_states]
dict for {name state} $end_states {
  if {![dict exists $start_states $name]} {
    incr added
  } elseif {[lindex [dict get $start_states $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $start_states $name] ne $state} {
    incr moved
  }
}
dict for {name state} $start_states {
  if {![dict exists $end_states $name]} {
    incr removed
  }
}

append summary "[slack_line {After, final.spef}]\n\n"
if {$round > 0} {
  append summary $rounds
} elseif {$misses == 0 && $short == 0.0} {
  append summary "No miss and no slack inside the margins after the swaps: no repair\n"
} else {
  append summary "No repair round run (KIT_ECO_ROUNDS $eco_rounds)\n"
}
append summary "\n"
append summary [format "%-34s %8d\n" "Banned instances swapped"   $swapped]
append summary [format "%-34s %8d\n" "Cells resized"              $resized]
append summary [format "%-34s %8d\n" "Buffers added"              $added]
append summary [format "%-34s %8d\n" "Cells moved only"           $moved]
append summary [format "%-34s %8d\n" "Cells removed"              $removed]
append summary [format "%-34s %8d\n" "Nets routed again"          [dict size $rerouted]]
append summary [format "%-34s %8d\n" "Misses left"                $misses]
append summary "\n[stage_summary]"

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/kit_eco_final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report_dir/kit_eco_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/kit_eco_final_electrical.txt
report_clock_skew -setup > $report_dir/kit_eco_final_skew.txt
report_clock_skew -hold >> $report_dir/kit_eco_final_skew.txt
timing_reports after
stage_report kit_eco_summary.txt $summary
puts $summary
save_layout_image kit_eco
