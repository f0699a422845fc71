# ----------------------------------------------------------------------------
# capture.sdc : scan capture, core_clk at 5.0 ns
# ----------------------------------------------------------------------------

# ============================================================== core_clk
create_clock -name core_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Scan capture. scan_en is left free, so that its edges into every SE pin
# and clock-gate test enable are timed against its port budget. The shift
# paths that this adds are timed at the same period in shift.
set_case_analysis 1 [get_ports test_mode]

# ============================================================== derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they take 10% each way.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

# ============================================================== ports
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West, input stream
set west_in [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$outside -max 2000 $west_in
set_input_delay  {*}$outside -min 0   $west_in
set_output_delay {*}$outside -max 2000 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_tready]

# East, output stream
set east_out [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 2000 $east_out
set_output_delay {*}$outside -min 0   $east_out
set_input_delay  {*}$outside -max 2000 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0   [get_ports m_axis_tready]

# South, test and reset
set south_in [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay  {*}$outside -max 2000 $south_in
set_input_delay  {*}$outside -min 0   $south_in
set_output_delay {*}$outside -max 2000 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out*}]

# ============================================================== reset
# rst_n is released asynchronously into reset_sync, whose two stages may
# resolve a release on either edge, so their recovery and removal checks are
# replaced by a one-period bound on the assertion.
set reset_pins [get_pins {reset_synchronizer.first_stage_reg/RESETN reset_synchronizer.second_stage_reg/RESETN}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n] -to $reset_pins
# The release has no removal check either, for the same reason.
set_false_path -hold -from [get_ports rst_n] -to $reset_pins
