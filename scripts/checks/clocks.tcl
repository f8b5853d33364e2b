# ----------------------------------------------------------------------
# clocks.tcl
# Flat core_clk insertion, skew and lane port arrivals
# ----------------------------------------------------------------------

source scripts/checks/flat_session.tcl

set corner [setting CHECK_CORNER]
set out    [setting CHECK_OUT]
set tags   {slow SS fast FF}
set clock_name core_clk
file mkdir $out

read_kit [dict get $tags $corner]
read_flat_design
read_flat_constraints $corner [input_file CHECK_SDC_func]
require_annotation

# Insertion is measured on the propagated tree even before it is built,
# so that an ideal clock cannot pass as a zero latency.
set_propagated_clock [get_clocks $clock_name]
sta::worst_slack_cmd max

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# The middle of the early and late arrival of the clock's rising edge at
# a pin, in ps, so that the 5% derates do not count as skew.
proc clock_arrival {pin} {
  global clock_name
  set clock [sta::find_clock $clock_name]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "\\m$clock_name (\[v^\]) \\(clock prop\\)" [$path tag] -> mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend times [expr {[$path arrival] - [$clock time $edge]}]
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "$clock_name does not reach [get_full_name $pin]"
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [expr {[sta::time_sta_ui [expr {($low + $high) / 2.0}]]}]
}

# Flops only; the SRAMs' clock pins and the clock gates are no sinks.
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $sram_masters} {
    continue
  }
  dict set sinks [get_full_name $pin] [clock_arrival $pin]
}

# ----------------------------------------------------------------------
# Lane clock ports
# ----------------------------------------------------------------------

# OpenSTA has no arrival at a hierarchical pin, so each lane's port is
# timed at the output of the cell that drives it. The wire from there to
# the port counts to the lane's share.
proc port_driver {instance} {
  set net [get_nets -of_objects [get_pins $instance/core_clk]]
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    error "$instance/core_clk has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

set results [open $out/result.tsv w]
set details [open $out/clocks.txt w]
puts $details [format "%-8s %-40s %10s %12s %12s %10s" lane driver port_ps inside_max_ps inside_min_ps registers]

foreach instance $lane_instances {
  set driver [port_driver $instance]
  set port [clock_arrival $driver]
  set inside {}
  dict for {name time} $sinks {
    if {[string match $instance/* $name]} {
      lappend inside [expr {$time - $port}]
    }
  }
  if {[llength $inside] == 0} {
    error "no $clock_name register inside $instance"
  }
  set inside_max [tcl::mathfunc::max {*}$inside]
  set inside_min [tcl::mathfunc::min {*}$inside]
  result_line $results port_ps $instance [format %.1f $port]
  result_line $results inside_ps $instance [format %.1f $inside_max]
  result_line $results lane_registers $instance [llength $inside]
  puts $details [format "%-8s %-40s %10.1f %12.1f %12.1f %10d" $instance [get_full_name $driver] \
    $port $inside_max $inside_min [llength $inside]]
}

# ----------------------------------------------------------------------
# Insertion and skew over every core register
# ----------------------------------------------------------------------

set ranked [lsort -real -stride 2 -index 1 $sinks]
set earliest [lindex $ranked 1]
set latest   [lindex $ranked end]
result_line $results registers [dict size $sinks]
result_line $results insertion_ps [format %.1f $latest]
result_line $results skew_ps [format %.1f [expr {$latest - $earliest}]]

puts $details "\nEarliest registers"
foreach {name time} [lrange $ranked 0 19] {
  puts $details [format "%10.1f  %s" $time $name]
}
puts $details "\nLatest registers"
foreach {name time} [lrange $ranked end-19 end] {
  puts $details [format "%10.1f  %s" $time $name]
}
close $details

report_clock_skew -digits 1 > $out/skew.txt
report_clock_latency -digits 1 > $out/latency.txt

result_line $results complete 1
close $results
