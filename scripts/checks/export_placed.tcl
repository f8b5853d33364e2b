# ----------------------------------------------------------------------
# export_placed.tcl
# Netlist and estimated SPEF of a placed level
# ----------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $::env(CHECK_THREADS)

set database $::env(CHECK_ODB)
set netlist  $::env(CHECK_NETLIST)
set spef     $::env(CHECK_SPEF)
file mkdir [file dirname $netlist] [file dirname $spef]

# Kit and database
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [liberty_files SS] [sram_libs]] {
  read_liberty $lib
}
if {$level eq "dunker_acq"} {
  read_liberty $::env(BUILD_DIR)/acq_lane/views/acq_lane_slow.lib
}
read_db $database
source $platform_dir/setRC.tcl

# Placement estimate
estimate_parasitics -placement -spef_file $spef
write_verilog -remove_cells [list $tap_master] $netlist

if {![file exists $spef]} {
  error "no SPEF written to $spef"
}
