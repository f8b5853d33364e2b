# ----------------------------------------------------------------------
# write_netlist.tcl
# Gate-level netlist from a flow checkpoint
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef

# The top's database names the lane as a master, so the lane abstract
# must be read ahead of it.
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_2048x39} {
  read_lef $lef_dir/$master.lef
}
if {$::env(NETLIST_LEVEL) eq "dunker_acq"} {
  read_lef $::env(LANE_LEF)
}

read_db $::env(NETLIST_DATABASE)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(NETLIST_OUTPUT)
