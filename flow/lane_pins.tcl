# ----------------------------------------------------------------------
# lane_pins.tcl
# Lane supply pins cut at the top's landings
# ----------------------------------------------------------------------

# The top's drop analysis draws a block's current at the middle of each
# of its pin shapes. Each M5 strap is written as one shape a landing of
# the top's M6, ending halfway to the next landing, so that the top draws
# the lane's current at the landings, where the lane's own drop analysis
# feeds it (specification, Section 7.3). The metal is the same.
set landing_file signoff/acq_lane.sources.toml
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set landings [dict create]
set rail ""
set stream [open $landing_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^sources\.(\w+)\s*=} $line -> rail]} {
    continue
  }
  if {[regexp {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
    if {$layer ne "M5"} {
      error "$landing_file: $rail landing on $layer, expected M5"
    }
    dict lappend landings $rail [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $stream

foreach rail {VDD VSS} {
  if {![dict exists $landings $rail]} {
    error "$landing_file: no $rail landing"
  }
  set bterm [$block findBTerm $rail]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "the lane has no $rail pin"
  }
  set straps 0
  set pieces 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] ne "M5"} {
        error "$rail pin shape on [$layer getName], expected M5 only"
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set ys {}
      foreach point [dict get $landings $rail] {
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend ys $y
        }
      }
      if {[llength $ys] == 0} {
        error "$rail strap at x = [expr {double($x0) / $dbu}] um has no landing"
      }
      set ys [lsort -integer $ys]
      odb::dbBox_destroy $box
      incr straps
      set bottom $y0
      foreach y $ys next [lrange $ys 1 end] {
        set top [expr {$next eq "" ? $y1 : ($y + $next) / 2}]
        odb::dbBox_create $bpin $layer $x0 $bottom $x1 $top
        set bottom $top
        incr pieces
      }
    }
  }
  set expected [llength [dict get $landings $rail]]
  if {$pieces != $expected} {
    error "$rail: $pieces pin pieces for $expected landings"
  }
  puts "views: $rail pins, $straps straps in $pieces pieces"
}
