# ----------------------------------------------------------------------
# acq_lane.func.sdc
# Lane constraints, functional mode
# ----------------------------------------------------------------------

# Port budgets
#
# Every lane input is launched by a repeater register in the top's
# channel beside the lane and captured by a lane port register, and every
# output runs from a lane port register to a register in that channel.
# At the slow corner the top's share of an input path is its register's
# clock to output (about 62 ps for SDFHx2), a buffer and up to 20 um of
# channel wire (about 40 ps) and up to 30 ps of register spread about the
# mean arrival, 132 ps in all. An output needs the same wire, the top
# register's setup (about 25 ps) and the spread, about 95 ps. The lane's
# own share, from a pin to its port register and back, is a buffer and
# wire of about 40 ps, setup or clock to output and the 27 ps setup
# uncertainty. Both paths need under 250 ps of the 909 ps cycle, so the
# rest is split evenly and each side of the edge is given half a cycle,
# 450 ps.
#
# For hold, the top register's clock to output at the fast corner (about
# 31 ps) covers its spread about the mean, so an input may arrive at the
# mean itself (-min 0). An output must not reach the top before 25 ps:
# the top register holds about 2 ps, may be clocked 30 ps after the mean,
# and at least 10 ps of channel wire lies between.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

if {![info exists ::flow_test_pins_free] || !$::flow_test_pins_free} {
  # No shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Clock gates follow their enables in functional mode
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# Views of the lane are written without the driver, which the timing
# model would otherwise count into every arc. The clock port is driven by
# the last buffer of the top's tree, taken here at drive 8.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_SL -pin Y [get_ports core_clk]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------
# Ports against core_clk
# ----------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set inputs [get_ports {rst_n cmd_valid cmd_op[*] cmd_arg[*] blk_valid blk_data[*] \
                       ref_valid ref_data[*] scan_in[*]}]
set_input_delay {*}$core -max 450 $inputs
set_input_delay {*}$core -min 0   $inputs

set outputs [get_ports {cmd_done spec_valid spec_data[*] mag_valid mag_data[*] scan_out[*]}]
set_output_delay {*}$core -max 450 $outputs
set_output_delay {*}$core -min -25 $outputs

# Static test pins, settled a cycle before they are used
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
