# ----------------------------------------------------------------------
# shares.tcl
# SLVT cell count and utilization areas of one level
# ----------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(CHECK_ODB)"
}
if {[$block getName] ne $::env(LEVEL)} {
  error "$::env(CHECK_ODB) holds [$block getName], not $::env(LEVEL)"
}

proc area_um2 {box} {
  return [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# ----------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------

set cells 0
set slvt_cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type eq "CORE_SPACER"} {
    incr left_out
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}

set results [open $::env(CHECK_OUT)/result.tsv w]
puts $results "cells\t$cells"
puts $results "slvt_cells\t$slvt_cells"
puts $results "fill_and_decap_cells\t$left_out"
puts $results "cell_area_um2\t[format %.3f $cell_area]"
puts $results "tap_area_um2\t[format %.3f $tap_area]"
puts $results "macro_area_um2\t[format %.3f $macro_area]"
puts $results "core_area_um2\t[format %.3f [area_um2 [$block getCoreArea]]]"
puts $results "complete\t1"
close $results
