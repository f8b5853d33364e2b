# ----------------------------------------------------------------------
# ir_spread.tcl
# Top drop with each lane's current spread along its straps
# ----------------------------------------------------------------------

# Inputs
set odb_file     $::env(CHECK_ODB)
set power_file   $::env(SPREAD_POWER)
set sources_file $::env(SPREAD_SOURCES)
set lane_watts   $::env(SPREAD_LANE_W)
set net_name     $::env(SPREAD_NET)
set piece_pitch  $::env(SPREAD_PITCH_UM)
set out_stem     $::env(CHECK_OUT)/$net_name
set supply       0.7

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# Mesh sheet resistance
# The kit's LEF gives none for M8 and M9, so the value of the
# specification's drop budget is set.
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance 0.401
}

# Supply voltages
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# ----------------------------------------------------------------------
# Lane power pins in pieces
# ----------------------------------------------------------------------

# The analysis draws a block's current at the middle of each of its pin
# shapes. Each M5 strap of the lane is cut into pieces centred on the
# top's M6 crossings of its rail (Section 7.3: VDD 2.7 um and VSS 8.1 um
# above the lane's south edge, every 10.8 um), so that the lane's current
# is drawn evenly along every strap, next to the landings.
set master [[ord::get_db] findMaster acq_lane]
if {$master eq "NULL" || $master eq ""} {
  puts "SPREAD ERROR no acq_lane master in $odb_file"
  exit 1
}
set offsets [dict create VDD 2.7 VSS 8.1]
set pitch   [expr {round($piece_pitch * $dbu)}]
set pieces  0
set straps  0
foreach rail {VDD VSS} {
  set mterm  [$master findMTerm $rail]
  set offset [expr {round([dict get $offsets $rail] * $dbu)}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$layer getName] ne "M5"} {
        puts "SPREAD ERROR $rail pin shape on [$layer getName], expected M5 only"
        exit 1
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      odb::dbBox_destroy $box
      incr straps
      set bottom $y0
      set centre [expr {$offset + $pitch * int(ceil(double($y0 - $offset) / $pitch))}]
      while {$bottom < $y1} {
        set top [expr {min($y1, $centre + $pitch / 2)}]
        if {$top > $bottom} {
          odb::dbBox_create $mpin $layer $x0 $bottom $x1 $top
          incr pieces
        }
        set bottom $top
        incr centre $pitch
      }
    }
  }
}
puts "SPREAD lane pins: $straps straps cut into $pieces pieces at [format %.1f $piece_pitch] um"

# ----------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------

# The power file names instances without the database's escapes
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}

set powered 0
set lanes   0
set total   0.0
set stream  [open $power_file]
gets $stream header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  puts "SPREAD ERROR $power_file: unexpected header"
  exit 1
}
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  set name   [lindex $fields 0]
  set cell   [lindex $fields 1]
  set watts  [lindex $fields end]
  if {![string is double -strict $watts]} {
    puts "SPREAD ERROR $power_file: unread line $line"
    exit 1
  }
  if {$cell eq "acq_lane"} {
    set watts $lane_watts
    incr lanes
  }
  if {$watts <= 0} {
    continue
  }
  if {![dict exists $by_name $name]} {
    puts "SPREAD ERROR no instance $name"
    exit 1
  }
  set_pdnsim_inst_power -inst [dict get $by_name $name] -power $watts
  incr powered
  set total [expr {$total + $watts}]
}
close $stream
if {$lanes != 4} {
  puts "SPREAD ERROR $lanes lane instances in $power_file, expected 4"
  exit 1
}
puts "SPREAD power: $powered instances, [format %.2f [expr {$total * 1000}]] mW"

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

# The net's own pins become plain wires, and one new pin holds a 1.6 um
# square at every feed point of the sources file, as in the sign-off run.
set net  [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net spread_feed]
}
set feed   [odb::dbBPin_create $bterm]
set half   [expr {round(0.8 * $dbu)}]
set points 0
set rail   ""
set stream [open $sources_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^sources\.(\w+)\s*=} $line -> rail]} {
    continue
  }
  if {$rail eq $net_name && [regexp {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $feed [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
    incr points
  }
}
close $stream
if {$points == 0} {
  puts "SPREAD ERROR no $net_name feed point in $sources_file"
  exit 1
}
$feed setPlacementStatus FIRM
puts "SPREAD feed points: $points on $net_name"

analyze_power_grid -net $net_name -voltage_file $out_stem.voltage.csv -enable_em -em_outfile $out_stem.current.csv

set results [open $::env(CHECK_OUT)/result.tsv w]
puts $results "straps\t$straps"
puts $results "pieces\t$pieces"
puts $results "power_mw\t[format %.3f [expr {$total * 1000}]]"
puts $results "feed_points\t$points"
puts $results "complete\t1"
close $results
