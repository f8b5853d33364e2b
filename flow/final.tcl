# ----------------------------------------------------------------------
# final.tcl
# Extraction, routed timing at both corners, and the final database,
# DEF, netlist and SPEF
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/clock.tcl

# The routed database, or the top's ECO database after it
set final_source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "6_route"}]
load_checkpoint_corners $final_source
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------
# Registers named after output ports
# ----------------------------------------------------------------------

# A SPEF node of a port net, such as spec_data[36]:10, is read as pin 10
# of the register spec_data[36] where one has the port's name, so that
# the net reads partly annotated. Those registers take a _reg suffix.
set renamed {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set port [$bterm getName]
  if {![regexp {^([^\[]+)(\[[0-9]+\])?$} $port -> base index]} {
    continue
  }
  set escaped [string map {[ \\[ ] \\]} $port]
  foreach name [list $escaped $port] {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
      break
    }
  }
  if {$inst eq "NULL"} {
    continue
  }
  set new_name [string map {[ \\[ ] \\]} ${base}_reg$index]
  if {![$inst rename $new_name]} {
    error "register $name cannot be renamed to $new_name"
  }
  lappend renamed "$name -> $new_name"
}
stage_report 7_final_renamed.txt "[llength $renamed] registers renamed\n[join $renamed \n]\n"
puts "[llength $renamed] registers named after output ports renamed"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters {*}[string map {_L _SL} $fill_masters]] $build_dir/final.v

# OpenRCX with the platform's rules, one extraction for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# The timer sees the extraction only once it is read back, at each corner
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/7_final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report_dir/7_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_final_electrical.txt
report_clock_skew -setup > $report_dir/7_final_skew.txt
report_clock_skew -hold >> $report_dir/7_final_skew.txt
stage_report 7_final_summary.txt [stage_summary]
puts [stage_summary]

