# ----------------------------------------------------------------------
# views.tcl
# Lane abstract and timing model at one corner
# ----------------------------------------------------------------------

source flow/common.tcl

# One session a corner: with several corners loaded, every model takes the
# slow clock to output.
set corner $::env(VIEW_CORNER)
set corner_name [dict get {SS slow TT typical FF fast} $corner]
# VIEW_DIR lets make write the views beside the kept ones and compare
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
file mkdir $view_dir

read_libraries $corner
read_db $build_dir/$::env(LANE_VIEW_STAGE).odb

# The model is written without the port drivers, which it would otherwise
# count into every arc, and without source latency.
set stage $::env(LANE_VIEW_STAGE)
set ::flow_test_pins_free 0
set ::writing_views 1
set ::clock_tree_built [expr {$stage ne "4_place"}]
read_sdc $sdc_func
source $platform_dir/setRC.tcl
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model $view_dir/acq_lane_$corner_name.lib

# The mean latency from the clock port to the registers, which the top's
# tree adds to the port's arrival when it balances its own registers
set file [open $view_dir/acq_lane_$corner_name.latency w]
puts $file [format %.1f [mean_clock_arrival core_clk]]
close $file

# The earliest and latest register latency from the clock port, with the
# same midpoint of early and late arrival as the mean: the top's repair
# stage holds the lanes' registers inside the flat skew window with them.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies core_clk]} {
  error "core_clk reaches no register of the lane"
}
set times {}
dict for {pin pin_corners} [dict get $latencies core_clk] {
  dict for {pin_corner time} $pin_corners {
    lappend times [sta::time_sta_ui $time]
  }
}
set file [open $view_dir/acq_lane_$corner_name.latency_range w]
puts $file [format "%.1f %.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
close $file
if {$corner eq "SS"} {
  source flow/lane_pins.tcl
  write_abstract_lef -bloat_occupied_layers $view_dir/acq_lane.lef
}
