# ----------------------------------------------------------------------------
# flow.sdc : place and route, core_clk at 0.888 ns
# ----------------------------------------------------------------------------

# ============================================================== core_clk
create_clock -name core_clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# test_mode and scan_en are left free here, so that repair sees the shift
# and bypass paths as well as the functional ones.

# ============================================================== derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they take 10% each way.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

# ============================================================== SRAM hold
# SRAM inputs lost up to 18 ps of hold between global route and the
# extracted wires in release 1.1, and the SRAM hold time of 50 ps does not
# shrink at FF, so repair takes them 5 ps further than other endpoints.
# A pin's uncertainty replaces the clock's, so setup is set again.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && lib_pin_name == clk"]
set_clock_uncertainty -setup 27 $sram_clock_pins
set_clock_uncertainty -hold  13 $sram_clock_pins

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
set_input_delay  {*}$outside -min 0   [get_ports {rst_n test_mode scan_en}]

# The scan_in paths run straight to the chain heads and lost 20 ps of hold
# between global route and the extracted wires in release 1.1, so repair
# here sees them 15 ps earlier than the sign-off SDCs do. Their setup
# slack is near 300 ps.
set_input_delay  {*}$outside -min -15 [get_ports scan_in*]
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

# ============================================================== scan enable
# scan_en switches only between shift and capture, which both run at 5.0 ns.
# Capture times it with a 2,000 ps input budget, so its paths here are
# bounded by the 3,000 ps left, plus the 355 ps input delay set above.
set_max_delay 3355 -from [get_ports scan_en]

# ============================================================== reset entry
# The fall of rst_n holds s_axis_tready and m_axis_tvalid low, and the stream
# registers count transfers from those port values. It gets there through
# reset_sync's asynchronous clear in func, which func.sdc gives two periods,
# and through the bypass in test_mode, whose period is 5.0 ns. The timer
# follows the clear only with these arcs enabled, and only reset_sync's two
# flops have them. test_mode itself is held by case analysis in every
# sign-off mode. Left free here, these paths read as setup misses against
# the func budgets and draw repair onto the handshake paths.
sta::set_preset_clr_arcs_enabled 1
set_max_delay 1776 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -from [get_ports test_mode]
