# ----------------------------------------------------------------------
# acq_lane.shift.sdc
# Lane constraints, scan shift mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0   [get_clocks core_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Every flop shifts
set_case_analysis 1 [get_ports scan_en]
# Every clock gate is open
set_case_analysis 1 [get_ports test_mode]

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

# The ports keep their functional budgets, which follow from the wire to
# the top's channel registers and not from the period.
set core [at_mean_arrival core_clk]

set inputs [get_ports {rst_n cmd_valid cmd_op[*] cmd_arg[*] blk_valid blk_data[*] \
                       ref_valid ref_data[*] scan_in[*]}]
set_input_delay {*}$core -max 450 $inputs
set_input_delay {*}$core -min 0   $inputs

set outputs [get_ports {cmd_done spec_valid spec_data[*] mag_valid mag_data[*] scan_out[*]}]
set_output_delay {*}$core -max 450 $outputs
set_output_delay {*}$core -min -25 $outputs
