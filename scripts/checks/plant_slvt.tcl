# ----------------------------------------------------------------------
# plant_slvt.tcl
# Database copy with LVT cells swapped to their SLVT twins
# ----------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set target [expr {$::env(CHECK_SLVT_PCT) / 100.0}]

set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    lappend cells $inst
  }
}

# Every cell in turn, until the share is reached
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
foreach inst $cells {
  if {$slvt >= $target * [llength $cells]} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_L$} $name _SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}

puts "SLVT cells $slvt of [llength $cells]"
file mkdir [file dirname $::env(CHECK_FAULT_ODB)]
write_db $::env(CHECK_FAULT_ODB)
