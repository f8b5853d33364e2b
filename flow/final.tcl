# ----------------------------------------------------------------------
# final.tcl
# Extraction, routed timing at both corners, and the final database,
# DEF, netlist and SPEF
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/clock.tcl

load_checkpoint_corners 6_route
set ::clock_tree_built 1
read_constraints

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

