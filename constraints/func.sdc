# ----------------------------------------------------------------------------
# func.sdc : functional mode, core_clk at 0.888 ns
# ----------------------------------------------------------------------------

# ============================================================== core_clk
create_clock -name core_clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Scan is idle in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set_input_delay  {*}$outside -max 355 $west_in
set_input_delay  {*}$outside -min 0   $west_in
set_output_delay {*}$outside -max 445 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_tready]

# East, output stream
set east_out [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 445 $east_out
set_output_delay {*}$outside -min 0   $east_out
set_input_delay  {*}$outside -max 355 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0   [get_ports m_axis_tready]

# South, test and reset
set south_in [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay  {*}$outside -max 355 $south_in
set_input_delay  {*}$outside -min 0   $south_in
set_output_delay {*}$outside -max 445 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out*}]

# ============================================================== reset
# rst_n is released asynchronously into reset_sync, whose two stages may
# resolve a release on either edge, so their recovery and removal checks are
# replaced by a bound on the assertion. The bound is two periods because the
# port's input delay counts from the mean clock arrival (about 540 ps at SS
# once the tree is built), which -ignore_clock_latency leaves out.
set reset_pins [get_pins {reset_synchronizer.first_stage_reg/RESETN reset_synchronizer.second_stage_reg/RESETN}]
set_max_delay 1776 -ignore_clock_latency -from [get_ports rst_n] -to $reset_pins
# The release has no removal check either, for the same reason.
set_false_path -hold -from [get_ports rst_n] -to $reset_pins

# ============================================================== reset entry
# The fall of rst_n also holds s_axis_tready and m_axis_tvalid low through
# reset_sync's asynchronous clear, and the stream registers count transfers
# from those port values. The timer follows a clear to the flop's output
# only with these arcs enabled, and only reset_sync's two flops have them.
sta::set_preset_clr_arcs_enabled 1
# The input budget would leave 61 ps from the south edge to the west and
# east ones, so the fall is given two periods. The ports are then held at 0
# from the second edge after the one whose budget the fall meets, and the
# interface states how early it must come to hold them at the first.
set_max_delay 1776 -ignore_clock_latency -from [get_ports rst_n] \
    -through [get_pins reset_synchronizer.second_stage_reg/QN]
# A fall inside an edge's hold window may or may not make that edge E0, and
# the reset that follows clears whatever the stream registers took at it.
set_false_path -hold -from [get_ports rst_n] \
    -through [get_pins reset_synchronizer.second_stage_reg/QN]
