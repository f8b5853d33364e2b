# ----------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/image.tcl
source flow/clock.tcl

load_checkpoint_corners 6_route
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_layout
set_routing_layers -signal $min_signal_layer-$top_layer -clock $min_signal_layer-$top_layer

# The timer sees the extraction only once it is read back, at each corner
proc extract_and_read {name} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

extract_and_read 6_route
puts "Before: [sta::time_sta_ui [sta::worst_slack_cmd max]] ps setup, [sta::time_sta_ui [sta::worst_slack_cmd min]] ps hold"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Fill comes out so that repaired and new cells find sites; every other
# cell is locked, so that only those move.
remove_fillers
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
proc cell_states {} {
  set states [dict create]
  foreach inst [[block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [cell_states]

global_route -start_incremental
repair_timing -setup -setup_margin 0 -max_passes 4 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 2 -max_buffer_percent 2
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement $place_max_displacement

# Every net on a new, resized or moved cell loses its wires and is routed
# again.
set after [cell_states]
set touched [dict create]
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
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
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement [concat $fill_masters [string map {_L _SL} $fill_masters]]
global_connect
check_placement -verbose

write_checkpoint 6_route_eco
save_layout_image 6_route_eco

extract_and_read 6_route_eco
puts "After: [sta::time_sta_ui [sta::worst_slack_cmd max]] ps setup, [sta::time_sta_ui [sta::worst_slack_cmd min]] ps hold"
